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

# An ECO revision runs the hold repair alone (CLOSURE_ECO_HOLD_ONLY=1) on its routed database after a first
# round of threshold swaps, to the swaps' own hold margin, so that delay cells go only where swaps could not
# reach. Its route moves nets that it never changed, and swaps can't always mend the hold that such a move
# takes: eco2's route shortened the wire from input479 to u_in.stg_wr_data[478] from 34.5 to 13.1 ps, and
# the path signed off at +1.05 ps after its only cell took RVT (R28). Run before the swaps, the repair
# added 95 delay cells to eco1 for misses that swaps alone had mended in R28. Setup and slew repair are
# left out here, because they would resize the start cells of paths that the ECO never touched.
set hold_only [expr {[info exists ::env(CLOSURE_ECO_HOLD_ONLY)] && $::env(CLOSURE_ECO_HOLD_ONLY)}]
# Its database with the changed nets unrouted is hold_guides.odb, beside the ECO stage's eco_guides.odb.
set prefix [expr {$hold_only ? "hold_" : "eco_"}]
set hold_margin_ps [expr {$hold_only ? $::env(CLOSURE_HOLD_SWAP_MARGIN_PS) : $::env(CLOSURE_HOLD_MARGIN_PS)}]
set setup_floor [expr {min([sta::worst_slack_cmd max], 0)}]
set hold_start [sta::worst_slack_cmd min]
set slew_start [sta::max_slew_violation_count]
if {$hold_only} {
  set repair [expr {$hold_start < [sta::time_ui_sta $hold_margin_ps]}]
} else {
  set repair [expr {$setup_floor < 0 || $hold_start < [sta::time_ui_sta $hold_margin_ps] || $slew_start > 0}]
}
if {!$repair} {
  puts $summary "no repair needed"
  close $summary
  write_db $::env(STAGE_DIR)/eco.odb
} else {
  # Repair estimates the nets that it changes from placement, as in the ECO stage. On a design whose nets
  # are all routed, repair_timing switches to estimates from global routes, which fail here on the routed
  # database's guides (RSZ-0074) or, with no global route, stop with signal 11 in the global router
  # (R18, R25). So repair is told that the design is not routed.
  est::set_parasitics_src placement
  rename ::design_is_routed ::design_is_routed_checked
  proc ::design_is_routed {args} {
    return 0
  }

  # Repeaters (CLOSURE_ECO_REPEATER_UM, empty to skip): a net with one load, longer than this from driver
  # to load, on a path under the setup margin by sign-off's parasitics, takes a buffer at its middle. Repair
  # below times the nets that it changes on placement estimates, which read such a net about 20 ps faster
  # than its route: on rob_fast a 73 um net from the DMA skid to dma_data[202] came back at -9.3 ps from
  # an estimate of +10.1 ps, with its port buffer upsized (R37).
  set repeaters 0
  if {!$hold_only && $::env(CLOSURE_ECO_REPEATER_UM) ne ""} {
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {$::env(CLOSURE_ECO_REPEATER_UM) * $dbu}]
    set long_nets {}
    foreach path [find_timing_paths -path_delay max -slack_max [sta::time_ui_sta $::env(CLOSURE_ECO_SETUP_MARGIN_PS)] \
        -group_path_count 100 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
          continue
        }
        set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [lsearch -exact $long_nets $net] >= 0} {
          continue
        }
        set driver {}
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver $iterm
          } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
          }
        }
        if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
          continue
        }
        lassign [[$driver getInst] getLocation] x0 y0
        lassign [[[lindex $loads 0] getInst] getLocation] x1 y1
        if {abs($x1 - $x0) + abs($y1 - $y0) > $reach} {
          lappend long_nets $net
          set middle [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]]
          incr repeaters
          insert_buffer -net [$net getName] -buffer_cell $::env(CLOSURE_ECO_REPEATER_CELL) -location $middle \
            -buffer_name repeater_$repeaters -net_name repeater_net_$repeaters
        }
      }
    }
    puts $summary "repeaters $repeaters"
    flush $summary
  }

  # Slew: the drivers of failing nets take a stronger size, then repair buffers the rest. scan_en is free
  # here, because repair passes over a net held by case analysis and its tree has most of the misses.
  if {!$hold_only} {
    unset_case_analysis [get_ports scan_en]
    repair_design -slew_margin $::env(CLOSURE_SLEW_MARGIN) -cap_margin $::env(CLOSURE_SLEW_MARGIN)
    hold_scan_enable
    # Setup by sizing and buffers, with a margin for the reroute, which moved the worst path by 7 ps (R14).
    # Buffer removal is skipped, because its slew estimate crashed the resizer on the spared base (R25).
    repair_timing -setup -setup_margin $::env(CLOSURE_ECO_SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION) \
      -skip_buffer_removal
  }
  # Hold: delay cells where setup has room for them
  repair_timing -hold -hold_margin $hold_margin_ps -max_utilization $::env(MAX_UTILIZATION)
  puts $summary "repaired (estimated wires on changed nets) [eco_figures]"
  flush $summary
  if {[sta::worst_slack_cmd max] < $setup_floor} {
    puts $summary "setup fell below its start of [format %.1f [sta::time_sta_ui $setup_floor]] ps"
  }
  rename ::design_is_routed {}
  rename ::design_is_routed_checked ::design_is_routed

  # An ECO revision's database is filled, so the fill comes out for the new cells, and flow/eco_route.tcl
  # puts it back after the route and counts it against the ECO's start.
  if {$hold_only} {
    remove_fillers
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

  # Wires off the changed nets, which take their guides from a global route of the whole block. The
  # detailed route runs in flow/eco_route.tcl.
  set guides [saved_guides]
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/closure_eco_congestion.rpt
  set names [changed_nets $snapshot]
  set unrouted [unroute_changed $names $guides]
  write_net_list $names $::env(STAGE_DIR)/${prefix}unrouted_nets.txt
  puts $summary "cells_added $added cells_moved $moved nets_changed [llength $names] nets_unrouted $unrouted"
  close $summary
  write_db $::env(STAGE_DIR)/${prefix}guides.odb
}
