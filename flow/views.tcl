# Hand-off views of the final database for one corner and mode
source $::env(FLOW_DIR)/load.tcl

set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)
set mode $::env(ROB_MODE)

# Budgets from the built tree on extracted parasitics, read again after the SDC's port loads
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
read_spef $::env(SPEF)

write_sdc -no_timestamp $views/rob_$mode.sdc
if {$mode eq "func"} {
  write_timing_model -library_name rob_top_$corner -cell_name rob_top $views/rob_$corner.lib
}
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/rob.lef
}
