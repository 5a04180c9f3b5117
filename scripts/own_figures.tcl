# Figures that signoff does not measure, from a placed or routed database
if {![file isfile $::env(STAGE_INPUT)]} {
  error "own_figures: no database $::env(STAGE_INPUT)"
}
source $::env(FLOW_DIR)/load.tcl

proc figure {name value} {
  if {$value eq "" || ![string is double $value]} {
    error "own_figures: $name could not be read"
  }
  puts [format "%-26s %s" $name $value]
}

# Area by kind
# Filler and decap cells are left out, so a routed and filled database reads like a placed one. Spare
# cells count in the utilization but not among the function's cells.
set cell_area 0
set tap_area 0
set macro_area 0
set spare_area 0
set cells 0
set spares 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
    set cell_area [expr {$cell_area + $area}]
    incr spares
  } elseif {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![regexp {^(FILLER|DECAP)} $name]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[string match *_SL $name]} {
      incr slvt_cells
    }
  }
}
if {$cells == 0 || $macro_area == 0} {
  error "own_figures: $cells cells and no macro area in $::env(STAGE_INPUT)"
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
figure utilization_percent [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
set slvt_share [expr {100.0 * $slvt_cells / $cells}]
figure slvt_share_percent [format %.1f $slvt_share]
figure function_cells $cells
figure spare_cells $spares
figure spare_area_um2 [format %.2f [expr {$spare_area / $dbu / $dbu}]]
set misses {}
if {$slvt_share > 35.0} {
  lappend misses [format "slvt_share_percent %.2f is above 35" $slvt_share]
}

# Outline
# The die is judged, because the top sees it as the block's outline. The core is set in whole sites and rows
# inside a fixed margin, so the ratio may miss 1.2 by one row height plus 1.2 site widths over the width.
set die [$block getDieArea]
set aspect [expr {double([$die dy]) / [$die dx]}]
figure die_width_um [format %.3f [expr {double([$die dx]) / $dbu}]]
figure die_height_um [format %.3f [expr {double([$die dy]) / $dbu}]]
figure aspect_ratio [format %.3f $aspect]
set rows [$block getRows]
if {![llength $rows]} {
  error "own_figures: no rows in $::env(STAGE_INPUT)"
}
set site [[lindex $rows 0] getSite]
set aspect_tolerance [expr {([$site getHeight] + 1.2 * [$site getWidth]) / double([$die dx])}]
if {abs($aspect - 1.2) > $aspect_tolerance} {
  lappend misses [format "aspect_ratio %.4f is not 1.2 within %.4f" $aspect $aspect_tolerance]
}

# Clock tree present
# Before the tree each clock port drives thousands of clock pins directly, and a propagated latency read then means nothing.
foreach port {clk reg_clk} {
  set net [[$block findBTerm $port] getNet]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK rclk wclk}} {
      incr sinks
    }
  }
  if {$sinks > 32} {
    error "own_figures: $port drives $sinks clock pins directly, so the database has no clock tree"
  }
}

# Clock arrival at every register and macro clock pin
# Arrivals are the late rising edge at the loaded corner, with placement parasitics.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival_at {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "own_figures: no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

foreach clock {clk reg_clk} {
  set arrivals($clock) {}
}
set register_arrivals {}
foreach pin [sta::all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]] || [$master isBlock]} {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {[llength $clocks] != 1 || [lindex $clocks 0] ni {clk reg_clk}} {
    error "own_figures: [get_full_name $pin] is clocked by {$clocks}"
  }
  set arrival [arrival_at $pin]
  lappend arrivals($clocks) $arrival
  if {$clocks eq "clk"} {
    lappend register_arrivals $arrival
  }
}

# Macro clock pins
set macro_arrivals {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set pin [get_pins [$inst getName]/$name]
    set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
    if {$clocks ne "clk"} {
      error "own_figures: [$inst getName]/$name is clocked by {$clocks}"
    }
    set arrival [arrival_at $pin]
    lappend arrivals(clk) $arrival
    lappend macro_arrivals $arrival
  }
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

foreach clock {clk reg_clk} {
  set values $arrivals($clock)
  if {![llength $values]} {
    error "own_figures: no register on $clock"
  }
  figure ${clock}_sinks [llength $values]
  figure ${clock}_insertion_mean_ps [format %.1f [mean $values]]
  figure ${clock}_insertion_max_ps [format %.1f [tcl::mathfunc::max {*}$values]]
  figure ${clock}_skew_ps [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# Between the domains and at the macros
# Both figures count from the mean of the clk registers, because the macro clock pins are tapped early on purpose.
figure clk_to_reg_clk_skew_ps [format %.1f [expr {[mean $arrivals(reg_clk)] - [mean $register_arrivals]}]]
if {[llength $macro_arrivals] != 42} {
  error "own_figures: [llength $macro_arrivals] macro clock pins found, 42 expected"
}
figure macro_clock_lead_ps [format %.1f [expr {[mean $register_arrivals] - [mean $macro_arrivals]}]]

# Verdicts
foreach miss $misses {
  puts "OWN-FIGURES FAIL: $miss"
}
if {[llength $misses]} {
  exit 1
}
puts [format "OWN-FIGURES PASS: SLVT share %.1f%% (35%% at most), die aspect ratio %.4f (1.2 within %.4f)" \
  $slvt_share $aspect $aspect_tolerance]
