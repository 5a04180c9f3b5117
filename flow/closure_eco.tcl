# Closure ECO on the routed database: slew, setup and hold repair, then a reroute on kept guides
# Runs after the threshold swaps. Cells other than the new and resized ones stay where they are.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/reroute.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(STAGE_DIR)/eco_before.spef
}

proc eco_figures {} {
  return [format "setup_wns_ps %.1f hold_wns_ps %.1f slew_violations %d cap_violations %d" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set summary [open $::env(REPORT_DIR)/closure_eco.txt w]
puts $summary "before [eco_figures]"
flush $summary

# The pins of every net and the place and master of every cell, before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before_pins [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set before_pins [$net getName] [net_pins $net]
  }
}
set before_place [dict create]
foreach inst [$block getInsts] {
  dict set before_place [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getWidth] \
    [$inst getPlacementStatus]]
}

set setup_floor [expr {min([sta::worst_slack_cmd max], 0)}]
set hold_start [sta::worst_slack_cmd min]
set slew_start [sta::max_slew_violation_count]
if {$setup_floor >= 0 && $hold_start >= [sta::time_ui_sta $::env(CLOSURE_HOLD_MARGIN_PS)] && $slew_start == 0} {
  puts $summary "no repair needed"
  close $summary
  write_db $::env(STAGE_DIR)/eco.odb
  return
}

# Repair estimates the nets that it changes from placement. On a fully routed design repair_timing
# switches to estimates from global routes, and its router callbacks then crashed on the spared base
# (signal 11 in GlobalRouter::addDirtyNet, R25), so repair is told that the design is not routed.
est::set_parasitics_src placement
rename ::design_is_routed ::design_is_routed_checked
proc ::design_is_routed {args} {
  return 0
}

# Slew: the drivers of failing nets take a stronger size, then repair buffers the rest
repair_design -slew_margin $::env(CLOSURE_SLEW_MARGIN) -cap_margin $::env(CLOSURE_SLEW_MARGIN)
# Setup by sizing and buffers, with a margin for the reroute, which moved the worst path by 7 ps (R14).
# Buffer removal is skipped, because its slew estimate crashed the resizer on the spared base (R25).
repair_timing -setup -setup_margin $::env(CLOSURE_ECO_SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION) \
  -skip_buffer_removal
# Hold: delay cells where setup has room for them
repair_timing -hold -hold_margin $::env(CLOSURE_HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
rename ::design_is_routed {}
rename ::design_is_routed_checked ::design_is_routed
puts $summary "repaired (estimated wires on changed nets) [eco_figures]"
flush $summary
if {[sta::worst_slack_cmd max] < $setup_floor} {
  puts $summary "setup fell below its start of [format %.1f [sta::time_sta_ui $setup_floor]] ps"
}

# Only new and resized cells move: the rest are locked while the placement is legalised.
set changed_insts {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_place $name]} {
    lappend changed_insts $name
  } elseif {[lindex [dict get $before_place $name] 2] != [[$inst getMaster] getWidth]} {
    lappend changed_insts $name
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] ni $changed_insts && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed, or that touch a cell that moved or changed size, are routed again
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_place $name]} {
    lassign [dict get $before_place $name] location orient width
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      incr moved
      if {$name ni $changed_insts} {
        lappend changed_insts $name
      }
    }
  }
}
set reroute {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before_pins $name] || [dict get $before_pins $name] ne [net_pins $net]} {
    lappend reroute $net
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] getName] in $changed_insts} {
      lappend reroute $net
      break
    }
  }
}

# Guides of the routed database kept for every net that the ECO left alone. The detailed route runs in
# flow/eco_route.tcl.
set names {}
foreach net $reroute {
  lappend names [$net getName]
}
set kept [unroute_keeping_guides $names $::env(REPORT_DIR)/closure_eco_congestion.rpt]
puts $summary "cells_added [expr {[llength [$block getInsts]] - [dict size $before_place]}] cells_moved $moved nets_on_new_guides [llength $names] nets_on_kept_guides $kept"
close $summary
write_db $::env(STAGE_DIR)/eco_guides.odb
