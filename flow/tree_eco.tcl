# Clock tree ECO on the closed database: port registers near their clock's mean arrival
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/reroute.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

set clock_name $::env(TREE_CLOCK)
set bar [expr {$::env(TREE_PORT_SKEW_PS) * 1e-12}]

# Clock pins of the registers on port paths
# TREE_SKIP_PORTS names the clock, reset and scan-enable ports, which have no port budget.
proc port_register_pins {} {
  set registers [dict create]
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $::env(TREE_SKIP_PORTS)} {
      continue
    }
    # Supply ports have neither direction, and the fanin search crashes on them.
    set direction [get_property $port direction]
    if {$direction eq "input"} {
      set pins [get_fanout -from $port -endpoints_only -flat]
    } elseif {$direction eq "output"} {
      set pins [get_fanin -to $port -startpoints_only -flat]
    } else {
      continue
    }
    foreach pin $pins {
      if {[get_property $pin is_port]} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock==1"] {
        dict set registers [get_full_name $clock_pin] 1
      }
    }
  }
  return [dict keys $registers]
}

# Arrival by corner, midway between early and late as the constraints' helper measures it
# The pins are looked up by name each time, because a cell swap can renew the timer's pin objects.
proc register_arrivals {clock_name names} {
  set found [dict create]
  foreach name $names {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1 || [lindex [$pin vertices] 0] eq "NULL"} {
      error "tree ECO: no timing vertex for $name"
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {[dict exists $times $clock_name]} {
      dict set found $name [list $pin [dict get $times $clock_name]]
    }
  }
  return $found
}

# Port registers
set port_pins [port_register_pins]
read_extracted $::env(SPEF)
hold_scan_enable

# Mean by corner and each register's offset from it
proc port_offsets {clock_name pins} {
  sta::worst_slack_cmd max
  set registers [register_arrivals $clock_name $pins]
  set sums [dict create]
  dict for {name entry} $registers {
    dict for {corner time} [lindex $entry 1] {
      dict incr counts $corner
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  set means [dict map {corner sum} $sums {expr {$sum / [dict get $counts $corner]}}]
  set offsets [dict create]
  dict for {name entry} $registers {
    dict for {corner time} [lindex $entry 1] {
      dict set offsets $name $corner [expr {$time - [dict get $means $corner]}]
    }
  }
  return [list $means $offsets]
}

proc spread_line {tag means offsets bar} {
  set line "$tag registers [dict size $offsets]"
  dict for {corner mean} $means {
    set low 0.0
    set high 0.0
    set over 0
    dict for {name corners} $offsets {
      set offset [dict get $corners $corner]
      set low [expr {min($low, $offset)}]
      set high [expr {max($high, $offset)}]
      if {abs($offset) > $bar} {
        incr over
      }
    }
    append line [format " | %s mean %.1f ps, earliest %.1f, latest %+.1f, over the bar %d" $corner [expr {$mean * 1e12}] \
      [expr {$low * 1e12}] [expr {$high * 1e12}] $over]
  }
  return $line
}

proc timing_line {} {
  set line [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  foreach corner $::env(CORNERS) {
    append line [format " hold_wns_ps_%s %.1f" $corner [worst_slack -corner $corner -min]]
  }
  return $line
}

# The clock pin's leaf net and its driver
proc leaf_of {pin_name} {
  set iterm [sta::sta_to_db_pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]]
  set net [$iterm getNet]
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  return [list $iterm $net $driver]
}

set summary [open $::env(REPORT_DIR)/tree_eco.txt w]
lassign [port_offsets $clock_name $port_pins] means offsets
puts $summary [spread_line before $means $offsets $bar]
puts $summary "before [timing_line]"
flush $summary

set snapshot [layout_snapshot]
set edits [open $::env(STAGE_DIR)/tree_edits.txt w]

# Late registers: faster threshold for their leaf buffers
# Every threshold of a size shares its footprint and pins, so no wire changes.
set faster_flavour {R L L SL SL SL}
set swaps 0
for {set round 0} {$round < 2} {incr round} {
  set leaves [dict create]
  dict for {name corners} $offsets {
    if {[tcl::mathfunc::max {*}[dict values $corners]] > $bar} {
      lassign [leaf_of $name] iterm net driver
      if {$driver ne "" && [regexp {^(BUF\w+)_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName] -> size flavour]} {
        dict set leaves [$driver getName] [list $size $flavour]
      }
    }
  }
  set round_swaps 0
  dict for {name master} $leaves {
    lassign $master size flavour
    set next [dict get $faster_flavour $flavour]
    if {$next eq $flavour} {
      continue
    }
    replace_cell [get_cells $name] ${size}_ASAP7_75t_$next
    puts $edits [list swap $name ${size}_ASAP7_75t_$next]
    puts $summary "leaf $name ${size}_ASAP7_75t_$flavour to ${size}_ASAP7_75t_$next"
    incr swaps
    incr round_swaps
  }
  if {$round_swaps == 0} {
    break
  }
  lassign [port_offsets $clock_name $port_pins] means offsets
}

# Early registers: clock pin to the nearest leaf net near the mean
# A leaf qualifies when all its port registers lie within half the bar of the mean.
set net_offsets [dict create]
dict for {name corners} $offsets {
  lassign [leaf_of $name] iterm net driver
  dict lappend net_offsets [$net getName] {*}[dict values $corners]
}
set moves 0
dict for {name corners} $offsets {
  if {[tcl::mathfunc::min {*}[dict values $corners]] >= -$bar} {
    continue
  }
  lassign [leaf_of $name] iterm old_net old_driver
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  set best_distance 0
  dict for {net_name values} $net_offsets {
    if {$net_name eq [$old_net getName] || [tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]] > $bar / 2} {
      continue
    }
    set net [[ord::get_db_block] findNet $net_name]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "tree ECO: no leaf net near the mean for $name"
  }
  $iterm disconnect
  $iterm connect $best
  puts $edits [list move $name [$old_net getName] [$best getName]]
  puts $summary [format "pin %s from %s to %s, %.1f um from its driver" $name [$old_net getName] [$best getName] \
    [expr {double($best_distance) / $dbu}]]
  incr moves
}
close $edits

# Spread after the edits
# A moved pin has no wire until the route, so its arrival here leaves the new wire out.
lassign [port_offsets $clock_name $port_pins] means offsets
puts $summary [spread_line after $means $offsets $bar]
puts $summary "after [timing_line]"
puts $summary "leaf_swaps $swaps pin_moves $moves"
flush $summary
set over 0
dict for {name corners} $offsets {
  foreach offset [dict values $corners] {
    if {abs($offset) > $bar} {
      puts $summary [format "still over the bar: %s %+.1f ps" $name [expr {$offset * 1e12}]]
      incr over
    }
  }
}
if {$over > 0} {
  close $summary
  error "tree ECO: $over arrivals still past the bar"
}

# Wires off the changed nets, guides from a global route of the block
set names [changed_nets $snapshot]
if {[llength $names] == 0} {
  close $summary
  write_db $::env(STAGE_DIR)/rob.odb
} else {
  set guides [saved_guides]
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  global_route -congestion_iterations 50 -congestion_report_file $::env(REPORT_DIR)/tree_eco_congestion.rpt
  set unrouted [unroute_changed $names $guides]
  write_net_list $names $::env(STAGE_DIR)/eco_unrouted_nets.txt
  puts $summary "nets_changed [llength $names] nets_unrouted $unrouted"
  close $summary
  write_db $::env(STAGE_DIR)/eco_guides.odb
}
