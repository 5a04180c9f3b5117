# Detailed routing and antenna check
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

detailed_route -output_drc $::env(REPORT_DIR)/route_drc.rpt -verbose 1

# Router DRC count
set markers 0
set drc [open $::env(REPORT_DIR)/route_drc.rpt]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc
set summary [open $::env(REPORT_DIR)/route_summary.txt w]
puts $summary "router_drc_markers $markers"
close $summary
puts "Router DRC markers: $markers"

# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing.
check_antennas -report_file $::env(REPORT_DIR)/route_antennas.txt

write_db $::env(STAGE_DIR)/rob.odb
