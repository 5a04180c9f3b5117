# Fill, final database and netlist, timing on extracted parasitics
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

filler_placement $::env(FILL_CELLS)

# Supply pins
# global_connect passes over dont_touch cells, which left the spare cells' supply pins on no net
# (R25), so the flag is lifted around it.
set held {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
check_placement -verbose

# Row width against cell width at each row height
set row_width [dict create]
foreach row [$block getRows] {
  dict incr row_width [[$row getBBox] yMin] [[$row getBBox] dx]
}
set cell_width [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    dict incr cell_width [[$inst getBBox] yMin] [[$inst getBBox] getDX]
  }
}
set gaps 0
dict for {y width} $row_width {
  if {![dict exists $cell_width $y] || [dict get $cell_width $y] < $width} {
    incr gaps
  }
}
if {$gaps > 0} {
  error "$gaps row heights are not completely filled"
}

# The database and the DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(STAGE_DIR)/rob.odb
write_def $::env(STAGE_DIR)/rob.def
write_verilog $::env(STAGE_DIR)/rob.v

# Extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/rob.spef
read_extracted $::env(STAGE_DIR)/rob.spef
hold_scan_enable

write_clock_reports final
write_stage_reports final

# Small picture with macros and cells and without the wiring
save_image -width 600 -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(REPORT_DIR)/final_cells.png
