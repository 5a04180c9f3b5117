# Placement repair and legalization at the slow corner
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
estimate_parasitics -placement

# Slew, capacitance and fanout
repair_design

# Setup
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# SLVT share
set total 0
set slvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr total
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
if {100.0 * $slvt / $total > $::env(SLVT_MAX_SHARE)} {
  error [format "SLVT cells are %.1f%% of %d, over %s%%" [expr {100.0 * $slvt / $total}] $total $::env(SLVT_MAX_SHARE)]
}

write_stage_reports place
write_db $::env(STAGE_DIR)/rob.odb

# Congestion estimate
global_route -allow_congestion -verbose -congestion_report_file $::env(REPORT_DIR)/place_congestion.rpt
