# Clock trees, gated branch and macro taps, reg_clk balance and functional repair
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_slew.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
# The platform's clock wire estimate (51 ohm/um) is well above M5, where the trunks run.
set_wire_rc -clock -layer M5

# Macro clock pins
# The tree builder would put the 21 macros on a tree of their own, clocked well apart from the registers, so their clock pins are held off it and tapped from the register tree afterwards.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm rclk] disconnect
    [$inst findITerm wclk] disconnect
  }
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -repair_clock_nets
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# Tree queries
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Nets from this one up to the clock port, through clock buffers; a clock gate ends the walk
proc ancestors {net} {
  set chain [list $net]
  while {[llength [$net getBTerms]] == 0} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
    lappend chain $net
  }
  return $chain
}

proc is_gated {net} {
  set top [lindex [ancestors $net] end]
  expr {[llength [$top getBTerms]] == 0}
}

proc arrival_ps {pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [sta::time_sta_ui [dict get $times clk ss]]
}

# Arrival at the driver of a net, 0 on the port net
proc net_arrival_ps {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0.0
  }
  set driver [driver_of $net]
  return [arrival_ps [[$driver getInst] getName]/[[$driver getMTerm] getName]]
}

# Register clock pins below a net, through clock buffers
proc registers_below {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match DFF* $master]} {
      lappend pins [$inst getName]/[[$iterm getMTerm] getName]
    } elseif {([string match BUF* $master] || [string match INV* $master]) && [[$inst findITerm Y] getNet] ne "NULL"} {
      lappend pins {*}[registers_below [[$inst findITerm Y] getNet]]
    }
  }
  return $pins
}

proc mean_ps {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [arrival_ps $pin]}]
  }
  expr {$sum / max([llength $pins], 1)}
}

# Leaves of the free clk tree
proc free_leaves {} {
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    set output [$inst findITerm Y]
    if {$output eq "NULL" || ![string match clkbuf_* [$inst getName]] || [$output getNet] eq "NULL"} {
      continue
    }
    set net [$output getNet]
    set feeds_registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        set feeds_registers 1
        break
      }
    }
    if {!$feeds_registers || [is_gated $net]} {
      continue
    }
    set top [lindex [ancestors $net] end]
    if {[[lindex [$top getBTerms] 0] getName] eq "clk"} {
      lappend leaves [list $inst {*}[$inst getLocation]]
    }
  }
  return $leaves
}

proc nearest_leaf {leaves x y} {
  set best {}
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set leaves [free_leaves]
set free_pins {}
foreach leaf $leaves {
  lappend free_pins {*}[registers_below [[[lindex $leaf 0] findITerm Y] getNet]]
}
set free_mean [mean_ps $free_pins]
puts [format "Free clk tree: %d leaves, %d registers, mean arrival %.1f ps" [llength $leaves] [llength $free_pins] $free_mean]

# Gated branches against the free tree
# The builder balances the clock gates' subtrees against the register tree with its own delay buffers, so they are only measured here.
set gate_report [open $::env(REPORT_DIR)/cts_gated_branches.txt w]
set sorted [lsort -real [lmap pin $free_pins {arrival_ps $pin}]]
puts $gate_report [format "free registers %d, min %.1f, mean %.1f, max %.1f ps" [llength $free_pins] \
  [lindex $sorted 0] $free_mean [lindex $sorted end]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set pins [registers_below [[$inst findITerm GCLK] getNet]]
    puts $gate_report [format "%-44s registers %4d, mean %.1f ps" [$inst getName] [llength $pins] [mean_ps $pins]]
  }
}
close $gate_report

# Macro clock taps
# Each macro gets a buffer of its own for its 50 fF of clock pins, beside those pins, fed from the register tree so that the pins see the edge about 50 ps before the registers.
# That early edge covers the macros' 50 ps hold, and the write paths into them pay for it in setup.
# The feed is the net on the path from the nearest free leaf up towards the root that brings the pins nearest that target, each candidate measured.
# A feed driven beyond the reach gets a feeder buffer beside its driver, so that the trunk sees one input pin and a short stub and the feeder drives the long wire to the tap.
set macro_target [expr {$free_mean - $::env(MACRO_CLOCK_LEAD_PS)}]
set tap_master [[ord::get_db] findMaster $::env(MACRO_TAP_BUFFER)]
set reach [expr {$::env(MACRO_TAP_REACH_UM) * $dbu}]
set core [$block getCoreArea]

proc place_beside {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Tap input joined to a feed net, directly or through a feeder buffer; returns the feeder or NULL
proc join_feed {tap feed name reach} {
  set block [ord::get_db_block]
  lassign [$tap getLocation] tap_x tap_y
  lassign [[[driver_of $feed] getInst] getLocation] x y
  [$tap findITerm A] disconnect
  if {abs($x - $tap_x) + abs($y - $tap_y) <= $reach} {
    [$tap findITerm A] connect $feed
    return NULL
  }
  set feeder [odb::dbInst_create $block $::tap_master clock_feed_$name]
  set net [odb::dbNet_create $block clock_feed_net_$name]
  $net setSigType CLOCK
  [$feeder findITerm A] connect $feed
  [$feeder findITerm Y] connect $net
  [$tap findITerm A] connect $net
  place_beside $feeder $x $y
  return $feeder
}

proc drop_feed {tap feeder} {
  [$tap findITerm A] disconnect
  if {$feeder ne "NULL"} {
    set net [[$feeder findITerm Y] getNet]
    odb::dbInst_destroy $feeder
    odb::dbNet_destroy $net
  }
}

set macro_report [open $::env(REPORT_DIR)/cts_macro_taps.txt w]
puts $macro_report [format "target %.1f ps (free register mean %.1f ps less %s ps)" $macro_target $free_mean $::env(MACRO_CLOCK_LEAD_PS)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [[$inst findITerm wclk] getAvgXY] found x y
  set name [string map {. _} [$inst getName]]
  set tap [odb::dbInst_create $block $tap_master clock_tap_$name]
  set tap_net [odb::dbNet_create $block clock_tap_net_$name]
  $tap_net setSigType CLOCK
  [$tap findITerm Y] connect $tap_net
  [$inst findITerm rclk] connect $tap_net
  [$inst findITerm wclk] connect $tap_net
  place_beside $tap [expr {$x - 2000}] $y

  # Candidates from the leaf's input net upwards; the port net is left to the root buffer
  set leaf [nearest_leaf $leaves $x $y]
  set candidates {}
  foreach net [lrange [ancestors [[$leaf findITerm Y] getNet]] 1 end] {
    if {[llength [$net getBTerms]] == 0} {
      lappend candidates $net
    }
  }
  # Arrivals fall from the leaf upwards, so the first candidate ahead of the target is found by bisection
  set arrivals [dict create]
  set low 0
  set high [expr {[llength $candidates] - 1}]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    set feeder [join_feed $tap [lindex $candidates $middle] $name $reach]
    estimate_parasitics -placement
    dict set arrivals $middle [arrival_ps [$inst getName]/wclk]
    drop_feed $tap $feeder
    if {[dict get $arrivals $middle] < $macro_target} {
      set high [expr {$middle - 1}]
    } else {
      set low [expr {$middle + 1}]
    }
  }
  set best {}
  set best_error 1e18
  dict for {index arrival} $arrivals {
    if {abs($arrival - $macro_target) < $best_error} {
      set best [lindex $candidates $index]
      set best_error [expr {abs($arrival - $macro_target)}]
    }
  }
  join_feed $tap $best $name $reach
  estimate_parasitics -placement
  puts $macro_report [format "%-28s feed %-36s wclk %.1f ps" [$inst getName] [$best getName] [arrival_ps [$inst getName]/wclk]]
}
close $macro_report

# Early clock gates onto the register tree
# The builder hangs some clock gates near the root, so their registers see the edge up to 35 ps ahead of
# the free registers. Each such gate moves to the net at its nearest free leaf, or above it, that brings
# its registers' mean arrival nearest the free mean. Buffers left without a load are removed.
proc prune_clock_net {net} {
  while {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set inst [$driver getInst]
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set net $input
  }
}

set feed_report [open $::env(REPORT_DIR)/cts_gate_feeds.txt w]
puts $feed_report [format "free register mean %.1f ps, gates earlier than %.1f ps move" $free_mean \
  [expr {$free_mean - $::env(GATE_EARLY_PS)}]]

# A gate named in REGISTER_TREE_GATES moves whatever the estimate reads, because the estimate has read
# some of them level while their registers lead on the routed block (R25).
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set named 0
  foreach pattern $::env(REGISTER_TREE_GATES) {
    if {[string match $pattern [$inst getName]]} {
      set named 1
    }
  }
  set pins [registers_below [[$inst findITerm GCLK] getNet]]
  set before [mean_ps $pins]
  if {[llength $pins] == 0 || ($before >= $free_mean - $::env(GATE_EARLY_PS) && !$named)} {
    continue
  }
  set old_net [[$inst findITerm CLK] getNet]
  set top [lindex [ancestors $old_net] end]
  if {[llength [$top getBTerms]] == 0 || [[lindex [$top getBTerms] 0] getName] ne "clk"} {
    continue
  }
  lassign [$inst getLocation] x y
  set candidates {}
  foreach net [ancestors [[[nearest_leaf $leaves $x $y] findITerm Y] getNet]] {
    if {[llength [$net getBTerms]] == 0} {
      lappend candidates $net
    }
  }
  set arrivals [dict create]
  set low 0
  set high [expr {[llength $candidates] - 1}]
  while {$low <= $high} {
    set middle [expr {($low + $high) / 2}]
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect [lindex $candidates $middle]
    estimate_parasitics -placement
    dict set arrivals $middle [mean_ps $pins]
    if {[dict get $arrivals $middle] < $free_mean} {
      set high [expr {$middle - 1}]
    } else {
      set low [expr {$middle + 1}]
    }
  }
  set best $old_net
  set best_error [expr {$named ? 1e9 : abs($before - $free_mean)}]
  dict for {index arrival} $arrivals {
    if {abs($arrival - $free_mean) < $best_error} {
      set best [lindex $candidates $index]
      set best_error [expr {abs($arrival - $free_mean)}]
    }
  }
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect $best
  if {$best ne $old_net} {
    prune_clock_net $old_net
  }
  estimate_parasitics -placement
  puts $feed_report [format "%-44s registers %4d, mean %.1f ps before, %.1f ps after, feed %s" [$inst getName] \
    [llength $pins] $before [mean_ps $pins] [$best getName]]
}
close $feed_report

# Late clock for port registers
# A register named in LATE_CLOCK_REGISTERS takes its clock through LATE_CLOCK_STAGES more buffers beside it on its
# leaf. The skid head registers meet a late ready at the port, and their outputs have time to spare.
set late_clock_buffers 0
set late_clock_pins [dict create]
foreach inst [$block getInsts] {
  foreach pattern $::env(LATE_CLOCK_REGISTERS) {
    if {[string match $pattern [$inst getName]]} {
      set iterm [$inst findITerm CLK]
      dict lappend late_clock_pins [[$iterm getNet] getName] $iterm
      break
    }
  }
}
dict for {net iterms} $late_clock_pins {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] inst_x inst_y
    incr x $inst_x
    incr y $inst_y
  }
  set count [llength $iterms]
  set location [list [expr {double($x) / $count / $dbu}] [expr {double($y) / $count / $dbu}]]
  set feed $net
  for {set stage 0} {$stage < $::env(LATE_CLOCK_STAGES)} {incr stage} {
    insert_buffer -buffer_cell $::env(LATE_CLOCK_BUFFER) -net [get_nets $feed] \
      -load_pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/CLK}] -location $location \
      -buffer_name late_clock_$late_clock_buffers -net_name late_clock_net_$late_clock_buffers
    set feed [[[lindex $iterms 0] getNet] getName]
    incr late_clock_buffers
  }
}
if {$late_clock_buffers > 0} {
  detailed_placement
  estimate_parasitics -placement

  # Sign-off holds port registers within 5% of the period of the mean arrival, so a group that lands
  # later than LATE_CLOCK_LIMIT_PS after the free mean takes the faster LATE_CLOCK_FAST_BUFFER.
  set faster 0
  set late_limit [expr {$free_mean + $::env(LATE_CLOCK_LIMIT_PS)}]
  dict for {net iterms} $late_clock_pins {
    set latest [tcl::mathfunc::max {*}[lmap iterm $iterms {arrival_ps [[$iterm getInst] getName]/CLK}]]
    if {$latest > $late_limit} {
      foreach driver [[[lindex $iterms 0] getNet] getITerms] {
        if {[$driver isOutputSignal]} {
          [$driver getInst] swapMaster [[ord::get_db] findMaster $::env(LATE_CLOCK_FAST_BUFFER)]
          incr faster
        }
      }
    }
  }
  if {$faster > 0} {
    detailed_placement
    estimate_parasitics -placement
  }
  set latest [tcl::mathfunc::max {*}[lmap iterm [concat {*}[dict values $late_clock_pins]] \
    {arrival_ps [[$iterm getInst] getName]/CLK}]]
  puts [format "Late clock: %d buffers for %d registers, %d made faster, latest %.1f ps against a free mean of %.1f ps" \
    $late_clock_buffers [llength [concat {*}[dict values $late_clock_pins]]] $faster $latest $free_mean]
}

# reg_clk root delay
# reg_clk has a small tree, so buffers are added at its root until its mean register arrival is within half a buffer of clk's.
set clk_mean [mean_clock_arrival clk ss]
set reg_mean [mean_clock_arrival reg_clk ss]
set added 0
set root [[$block findBTerm reg_clk] getNet]
foreach iterm [$root getITerms] {
  lassign [[$iterm getInst] getLocation] root_x root_y
}
while {$clk_mean - $reg_mean > $::env(BALANCE_STEP_PS) / 2.0 && $added < 20} {
  insert_buffer -buffer_cell $::env(BALANCE_BUFFER) -net [$root getName] -buffer_name reg_clk_delay_$added \
    -location [list [expr {double($root_x) / $dbu}] [expr {double($root_y) / $dbu}]]
  incr added
  estimate_parasitics -placement
  set reg_mean [mean_clock_arrival reg_clk ss]
}
puts [format "reg_clk root: %d buffers, mean arrival clk %.1f ps, reg_clk %.1f ps" $added $clk_mean $reg_mean]
detailed_placement
estimate_parasitics -placement

# Tree built: budgets now count from the mean register arrival
set ::clock_tree_built 1
source $::env(SDC)
report_clock_latency -clocks {clk reg_clk} > $::env(REPORT_DIR)/cts_latency_before_repair.txt
write_stage_reports cts_tree

# Port cones on SLVT
# A late ready that selects a wide register reaches it after the port budget and the clock's OCV have
# taken most of the cycle, and repair stops on those paths with the rest of the block unrepaired (R33).
# The cells from each port named in SLVT_PORT_CONES to its registers, and the registers, go to SLVT first.
set cone_cells 0
foreach port $::env(SLVT_PORT_CONES) {
  set pending [list [[$block findBTerm $port] getNet]]
  set seen [dict create]
  while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $seen [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen [$inst getName] 1
      set master [$inst getMaster]
      if {[regexp {^(.*)_ASAP7_75t_(R|L)$} [$master getName] -> function]} {
        $inst swapMaster [[ord::get_db] findMaster ${function}_ASAP7_75t_SL]
        incr cone_cells
      }
      if {[$master isSequential]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
}
if {$cone_cells > 0} {
  puts "SLVT port cones: $cone_cells cells swapped"
  estimate_parasitics -placement
}

# Functional repair
# CTS_REPAIR_SLEW_MARGIN tightens the slew limit here. On the speed grade a 47-load net of the dma_ready
# tree reached one of its loads 33 um away with a 196 ps edge, which the limit allows (R34).
if {$::env(CTS_REPAIR_SLEW_MARGIN) ne ""} {
  repair_design -slew_margin $::env(CTS_REPAIR_SLEW_MARGIN)
} else {
  repair_design
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
repair_clock_slew $::env(CLOCK_SLEW_PS) -placement
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $::env(STAGE_DIR)/rob.odb
write_clock_reports cts
write_stage_reports cts
