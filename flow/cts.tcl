# Clock trees, macro clock taps, reg_clk balance and functional repair
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
# The platform's clock wire estimate (51 ohm/um) is well above M5, where the trunks run.
set_wire_rc -clock -layer M5

# Clock port behind a net, through clock buffers, inverters and gates
proc clock_of_net {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL"} {
        return [clock_of_net [$input getNet]]
      }
    }
  }
  error "no clock port behind net [$net getName]"
}

# Macro clock pins
# The tree builder would put the 21 macros on a tree of their own, clocked well apart from the registers, so their clock pins are held off it and tapped from the register tree afterwards.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    [$inst findITerm rclk] disconnect
    [$inst findITerm wclk] disconnect
  }
}

clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# Macro clock taps
# Each macro gets a buffer of its own for its 50 fF of clock pins, fed from the input of the clock buffer that drives the nearest leaf buffer.
# The macro then sees the edge one tree level ahead of the registers beside it.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  set drives_registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      set drives_registers 1
      break
    }
  }
  set input [[$inst findITerm A] getNet]
  if {$drives_registers && [clock_of_net $input] eq "clk"} {
    lappend leaves [list $inst {*}[$inst getLocation]]
  }
}
set tap_master [[ord::get_db] findMaster $::env(MACRO_TAP_BUFFER)]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lassign [[$inst findITerm wclk] getAvgXY] found x y
  set best {}
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf leaf_inst leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf_inst
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      set feed [[[$iterm getInst] findITerm A] getNet]
    }
  }
  set name [string map {. _} [$inst getName]]
  set tap [odb::dbInst_create $block $tap_master clock_tap_$name]
  set tap_net [odb::dbNet_create $block clock_tap_net_$name]
  $tap_net setSigType CLOCK
  [$tap findITerm A] connect $feed
  [$tap findITerm Y] connect $tap_net
  [$inst findITerm rclk] connect $tap_net
  [$inst findITerm wclk] connect $tap_net
  $tap setLocation [expr {max($x - 2000, [[$block getCoreArea] xMin])}] $y
  $tap setPlacementStatus PLACED
}
estimate_parasitics -placement

# Tree built: budgets now count from the mean register arrival
set ::clock_tree_built 1
source $::env(SDC)
report_clock_latency -clocks {clk reg_clk} > $::env(REPORT_DIR)/cts_latency_before_balance.txt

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

# Functional repair
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -clocks {clk reg_clk} > $::env(REPORT_DIR)/cts_latency.txt
set taps [open $::env(REPORT_DIR)/cts_macro_clocks.txt w]
puts $taps [format "register mean arrival at ss: clk %.1f ps, reg_clk %.1f ps" [mean_clock_arrival clk ss] [mean_clock_arrival reg_clk ss]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins [$inst getName]/wclk]
    puts $taps [format "%-24s wclk arrival %.1f ps" [$inst getName] [get_property $pin clock_arrival_max]]
  }
}
close $taps
report_clock_skew > $::env(REPORT_DIR)/cts_skew.txt
write_stage_reports cts
write_db $::env(STAGE_DIR)/rob.odb
