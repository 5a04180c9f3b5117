# Kit views, the stage's input and the constraints
set_thread_count $::env(THREADS)

# A constraint that matches nothing stops the run
rename ::sta::sta_warn ::sta::sta_warn_only
proc ::sta::sta_warn {id message} {
  if {[string match "*not found*" $message]} {
    ::sta::sta_error $id $message
  }
  ::sta::sta_warn_only $id $message
}

# Liberty by corner
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set libs [string toupper $corner]_LIBS
  foreach lib [concat $::env($libs) $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

# Design
set input $::env(STAGE_INPUT)
if {[file extension $input] eq ".odb"} {
  read_db $input
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_verilog $input
  link_design rob_top
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Parasitics estimate
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Constraints
source $::env(SDC)
