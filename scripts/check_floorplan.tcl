# Holds a database and the flow settings to the floorplan and scan targets
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(CHECK_STAGE)
set passed 0
set failed 0

proc judge {ok item detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $item: $detail"
  } else {
    incr ::failed
    puts "FAIL $item: $detail"
  }
}

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc corners {box} {
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# Routing layers
judge [expr {$::env(MAX_ROUTING_LAYER) eq "M7" && $::env(MIN_ROUTING_LAYER) in {M1 M2}}] layers/settings \
  "signal routing on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > 7} {
        lappend high [$net getName]/[$layer getName]
      }
    }
  }
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] > 7} {
      lappend high [$net getName]/[[$guide getLayer] getName]
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        lappend high [$bterm getName]/[[$box getTechLayer] getName]
      }
    }
  }
}
judge [expr {[llength $high] == 0}] layers/above_M7 "[llength [lsort -unique $high]] nets or pins above M7 [lrange [lsort -unique $high] 0 4]"

# Utilization at the floorplan
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / $core_area}]
if {$stage eq "floorplan" && [info exists ::env(FIXED_OUTLINE)] && $::env(FIXED_OUTLINE)} {
  # A speed grade takes the base's outline, so its netlist fills it to whatever it needs.
  judge [expr {$utilization <= $::env(MAX_UTILIZATION)}] utilization \
    [format "%.1f%% of the base's core against at most %s%%" $utilization $::env(MAX_UTILIZATION)]
}
if {$stage eq "floorplan"} {
  if {![info exists ::env(FIXED_OUTLINE)] || !$::env(FIXED_OUTLINE)} {
    judge [expr {abs($utilization - $::env(CORE_UTILIZATION)) <= 2.0}] utilization \
      [format "%.1f%% of the core against %s%% within 2 points" $utilization $::env(CORE_UTILIZATION)]
  }
  set width [expr {double([$core dx]) / $dbu}]
  set height [expr {double([$core dy]) / $dbu}]
  judge [expr {abs($height / $width - $::env(CORE_ASPECT)) <= 0.02}] outline \
    [format "core %.2f x %.2f um, height over width %.3f" $width $height [expr {$height / $width}]]
} else {
  puts [format "NOTE utilization: %.1f%% at the $stage stage" $utilization]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
judge [expr {[llength $macros] == 21}] macros/count "[llength $macros] macros"
set grid [$tech getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {$x % $grid == 0 && $y % $grid == 0}]
  judge [expr {$fixed && $inside && $on_grid}] macros/legal/$name \
    "[$inst getPlacementStatus] at ([um $x], [um $y]) [expr {$inside ? "inside" : "outside"}] the core, [expr {$on_grid ? "on" : "off"}] the grid"
}
set overlaps {}
foreach a $macros {
  foreach b $macros {
    if {[$a getName] < [$b getName] && [overlap [corners [$a getBBox]] [corners [$b getBBox]]]} {
      lappend overlaps "[$a getName]/[$b getName]"
    }
  }
}
judge [expr {[llength $overlaps] == 0}] macros/overlap "[llength $overlaps] overlapping pairs $overlaps"

# Pin side of each macro
# Every macro has its pins on the west edge of its master, so R0 faces west and MY faces east.
proc pin_side {inst} {
  switch [$inst getOrient] {
    R0 - MX { return west }
    MY - R180 { return east }
    default { return other }
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set side [pin_side $inst]
  if {[string match u_plc.* $name]} {
    judge [expr {$side eq "west"}] macros/orientation/$name "[$inst getOrient], pins face $side"
    continue
  }
  # A tracker macro faces the spine when another tracker column stands within one spine of its pin edge.
  set facing 0
  foreach other $macros {
    if {![string match u_trk.* [$other getName]] || [$other getName] eq $name} {
      continue
    }
    set other_box [$other getBBox]
    set gap_east [expr {[$other_box xMin] - [$box xMax]}]
    set gap_west [expr {[$box xMin] - [$other_box xMax]}]
    set spine [expr {($::env(TRACKER_SPINE) + 0.5) * $dbu}]
    if {$side eq "east" && $gap_east > 0 && $gap_east <= $spine && [pin_side $other] eq "west"} {
      set facing 1
    }
    if {$side eq "west" && $gap_west > 0 && $gap_west <= $spine && [pin_side $other] eq "east"} {
      set facing 1
    }
  }
  judge $facing macros/orientation/$name "[$inst getOrient], pins face $side [expr {$facing ? "into" : "away from"}] a spine"
}

# Keep-outs and channels
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keepouts [list [$inst getName] [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]]
}
set channels 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend keepouts [list channel_$channels [corners [$blockage getBBox]]]
    incr channels
  }
}
judge [expr {$channels >= 9}] channels/count "$channels hard placement blockages"
set in_channels {}
set in_halos {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [corners [$inst getBBox]]
  foreach keepout $keepouts {
    lassign $keepout owner area
    if {[overlap $box $area]} {
      if {[string match channel_* $owner]} {
        lappend in_channels "[$inst getName] in $owner"
      } else {
        lappend in_halos "[$inst getName] in $owner"
      }
    }
  }
}
judge [expr {[llength $in_channels] == 0}] keepouts/channels "[llength $in_channels] cells in pin channels [lrange $in_channels 0 4]"
judge [expr {[llength $in_halos] == 0}] keepouts/halos "[llength $in_halos] cells over macros or their halos [lrange $in_halos 0 4]"

# Pin sides
set die [$block getDieArea]
set sides {
  fab_* west dma_* east ack_* south cpl_* south
  axil_* north clk north reg_clk north rst_n north reg_rst_n north scan_* north
}
set layers {west M4 east M4 north M5 south M5}
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M7"} {
          lappend wrong "$name on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  set expected {}
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } else {
    set side north
  }
  if {$side ne $expected || $layer ne [dict get $layers $expected]} {
    lappend wrong "$name on $side $layer"
  }
}
judge [expr {[llength $wrong] == 0}] pins "[llength [$block getBTerms]] ports, [llength $wrong] off their side or layer [lrange $wrong 0 4]"

# Scan chains
# A flop's clock is found by walking its CLK net back through buffers, inverters and clock gates to a port.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      foreach pin {CLK A} {
        set input [$driver findITerm $pin]
        if {$input ne "NULL"} {
          return [clock_port [$input getNet]]
        }
      }
    }
  }
  return unknown
}
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    set master [[$driver getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $driver]
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      return [source_of [[$driver findITerm A] getNet]]
    }
    return [list other [$driver getName]]
  }
  return [list none {}]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
if {$stage eq "floorplan"} {
  puts "NOTE chains: stitched after global placement, $scan_flops scan flops at this stage"
} else {
  set chained 0
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set members {}
    set clocks {}
    lassign [source_of [[$block findBTerm "scan_out\[$chain\]"] getNet]] kind found
    set last [expr {$kind eq "flop" ? [$found getName] : {}}]
    while {$kind eq "flop" && [llength $members] <= $scan_flops} {
      lappend members [$found getName]
      lappend clocks [clock_port [[$found findITerm CLK] getNet]]
      lassign [source_of [[$found findITerm SI] getNet]] kind found
    }
    set clocks [lsort -unique $clocks]
    set expected_clock [expr {$chain == $::env(SCAN_CHAINS) - 1 ? "reg_clk" : "clk"}]
    set ok [expr {$kind eq "port" && $found eq "scan_in\[$chain\]" && $clocks eq $expected_clock && ![string match *first_stage* $last]}]
    judge $ok chains/$chain "[llength $members] flops on [join $clocks /] from $kind $found to scan_out\[$chain\]"
    incr chained [llength $members]
  }
  judge [expr {$chained == $scan_flops}] chains/coverage "$chained of $scan_flops scan flops on chains"
}

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
