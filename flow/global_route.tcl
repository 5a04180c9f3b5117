# Global routing, then repair on its parasitics
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_slew.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
set_wire_rc -clock -layer M5

# Without -allow_congestion the router stops on any overflow that it can't remove
global_route -congestion_iterations 50 -verbose \
  -congestion_report_file $::env(REPORT_DIR)/global_route_congestion.rpt

# Budgets from the built tree, on global-route parasitics
# Parasitics are estimated again after the SDC, because a port load set after them is timed wrongly until they are.
estimate_parasitics -global_routing
set ::clock_tree_built 1
source $::env(SDC)
estimate_parasitics -global_routing
write_stage_reports global_route_before_repair

# Repair with incremental rerouting
global_route -start_incremental
repair_design
# GLOBAL_ROUTE_REPAIR_OPTIONS can keep repair from removing buffers, which stopped the incremental
# router with GRT-0228 (an edge usage of 65535) on the speed grade (R33).
repair_timing -setup {*}$::env(GLOBAL_ROUTE_REPAIR_OPTIONS) -setup_margin $::env(SETUP_MARGIN_PS) \
  -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
repair_clock_slew $::env(CLOCK_SLEW_PS) -global_routing
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORT_DIR)/global_route_congestion_after_repair.rpt
estimate_parasitics -global_routing

write_db $::env(STAGE_DIR)/rob.odb
write_clock_reports global_route
write_stage_reports global_route
