# Closure ECO on the routed database: setup, hold, slew and clock-pin slew repaired on extracted parasitics
# When nothing misses, the database passes through unchanged.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_slew.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(STAGE_DIR)/$name.spef
  }
}
extract_and_read before

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew_pins [llength [clock_pins_over $::env(CLOCK_SLEW_PS)]]
  set violators [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  return [list $setup $hold $slew_pins $violators $cap]
}
lassign [misses] setup hold slew_pins slew_violators cap_violators
set summary [open $::env(REPORT_DIR)/closure_summary.txt w]
puts $summary [format "before setup_wns_ps %.1f hold_wns_ps %.1f clock_pins_over %d slew_violations %d cap_violations %d" \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew_pins $slew_violators $cap_violators]
write_stage_reports closure_before

if {$setup < 0 || $hold < 0 || $slew_pins > 0 || $slew_violators > 0 || $cap_violators > 0} {
  set start [dict create]
  foreach inst [$block getInsts] {
    dict set start [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  repair_design
  # Rebuffering reads the net's global route, which a routed database lacks for most nets (RSZ-0074), so setup is repaired by sizing and Vt swaps only.
  repair_timing -setup -setup_margin $::env(CLOSURE_SETUP_MARGIN_PS) -sequence "sizeup,swap,vt_swap" -max_utilization $::env(MAX_UTILIZATION)
  repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
  repair_clock_slew $::env(CLOCK_SLEW_PS) {}

  # New and resized cells are legalized with every other cell locked
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start $name] && [lindex [dict get $start $name] 3] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets on every new, moved or resized cell lose their wires and are routed again
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start $name] || [dict get $start $name] ne [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts $summary "cells_added_or_changed [expr {[llength [$block getInsts]] - [dict size $start]}] nets_rerouted [dict size $touched]"
  global_route -end_incremental
  detailed_route \
    -output_drc $::env(REPORT_DIR)/closure_route_drc.rpt -verbose 1
  extract_and_read after
  lassign [misses] setup hold slew_pins slew_violators cap_violators
  puts $summary [format "after setup_wns_ps %.1f hold_wns_ps %.1f clock_pins_over %d slew_violations %d cap_violations %d" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew_pins $slew_violators $cap_violators]
} else {
  puts $summary "no repair needed"
}
close $summary

write_db $::env(STAGE_DIR)/rob.odb
write_stage_reports closure
