# Closure ECO on the routed database: slew, setup and hold repair on sign-off's parasitics
# The database read here was never extracted, so that flow/eco_route.tcl can route the changed nets and
# keep every other wire. Its parasitics come from flow/extract.tcl, run on it in a session of its own.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/reroute.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Timing as sign-off reads it
read_extracted $::env(SPEF)
hold_scan_enable

# With this reading, repair stopped twice with signal 11 in the global router's callbacks (R18). Such
# crashes have gone away with the clock nets' non-default rules off, so they stay off until the write.
set rules [clock_rules_off]

proc eco_figures {} {
  set figures [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  foreach corner $::env(CORNERS) {
    append figures [format " hold_wns_ps_%s %.1f" $corner [worst_slack -corner $corner -min]]
  }
  append figures [format " slew_violations %d cap_violations %d" [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
  return $figures
}
set summary [open $::env(REPORT_DIR)/closure_eco.txt w]
puts $summary "before [eco_figures]"
flush $summary

set snapshot [layout_snapshot]
set before_width [dict create]
foreach inst [$block getInsts] {
  dict set before_width [$inst getName] [[$inst getMaster] getWidth]
}

set setup_floor [expr {min([sta::worst_slack_cmd max], 0)}]
set hold_start [sta::worst_slack_cmd min]
set slew_start [sta::max_slew_violation_count]
if {$setup_floor >= 0 && $hold_start >= [sta::time_ui_sta $::env(CLOSURE_HOLD_MARGIN_PS)] && $slew_start == 0} {
  puts $summary "no repair needed"
  close $summary
  clock_rules_back $rules
  write_db $::env(STAGE_DIR)/eco.odb
} else {
  # Slew: the drivers of failing nets take a stronger size, then repair buffers the rest
  repair_design -slew_margin $::env(CLOSURE_SLEW_MARGIN) -cap_margin $::env(CLOSURE_SLEW_MARGIN)
  # Setup by sizing and buffers, with a margin for the reroute, which moved the worst path by 7 ps (R14)
  repair_timing -setup -setup_margin $::env(CLOSURE_ECO_SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
  # Hold: delay cells where setup has room for them
  repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
  puts $summary "repaired (estimated wires on changed nets) [eco_figures]"
  flush $summary
  if {[sta::worst_slack_cmd max] < $setup_floor} {
    puts $summary "setup fell below its start of [format %.1f [sta::time_sta_ui $setup_floor]] ps"
  }

  # Only new and resized cells move: the rest are locked while the placement is legalised.
  set locked {}
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_width $name]} {
      incr added
    } elseif {[dict get $before_width $name] == [[$inst getMaster] getWidth] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set moved 0
  dict for {name place} [lindex $snapshot 1] {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [lrange $place 0 2] ne [lrange [cell_footprint $inst] 0 2]} {
      incr moved
    }
  }

  # Wires off the changed nets. The detailed route runs in flow/eco_route.tcl.
  set names [changed_nets $snapshot]
  set unrouted [unroute_changed $names $::env(REPORT_DIR)/closure_eco_congestion.rpt]
  write_net_list $names $::env(STAGE_DIR)/unrouted_nets.txt
  puts $summary "cells_added $added cells_moved $moved nets_changed [llength $names] nets_unrouted $unrouted"
  close $summary
  clock_rules_back $rules
  write_db $::env(STAGE_DIR)/eco_guides.odb
}
