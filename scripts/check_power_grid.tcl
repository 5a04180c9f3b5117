# Power grid of a revision against its start database

set supply_nets {VDD VSS}
set failures {}
set unchanged {}

# Every special wire, via and block pin of a supply net, one line each
proc grid_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes [list via [$via getName] [$swire getWireType] {*}$corners]
      } else {
        lappend shapes [list wire [[$box getTechLayer] getName] [$box getWireShapeType] [$swire getWireType] {*}$corners]
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend shapes [list pin [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Both databases in one session
set blocks {}
foreach label {start final} variable {START_DATABASE FINAL_DATABASE} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
  if {![file readable $path]} {
    lappend failures "$label database '$path' is missing"
    continue
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    lappend failures "$label database $path cannot be read: $message"
    continue
  }
  dict set blocks $label [[$db getChip] getBlock]
}

# Shapes compared as multisets, net by net
if {[dict size $blocks] == 2} {
  foreach name $supply_nets {
    set counts [dict create]
    set tally_start [dict create]
    set tally_final [dict create]
    foreach label {start final} {
      set net [[dict get $blocks $label] findNet $name]
      if {$net eq "NULL"} {
        lappend failures "net $name is missing in the $label database"
        continue
      }
      set shapes [grid_shapes $net]
      dict set counts $label [llength $shapes]
      foreach shape $shapes {
        dict incr tally_$label $shape
      }
    }
    if {[dict size $counts] < 2} {
      continue
    }

    # An empty start would match an empty final.
    if {[dict get $counts start] == 0} {
      lappend failures "net $name has no special wiring in the start database"
    }
    set lost {}
    set gained {}
    dict for {shape number} $tally_start {
      set now [expr {[dict exists $tally_final $shape] ? [dict get $tally_final $shape] : 0}]
      for {set index $now} {$index < $number} {incr index} {
        lappend lost $shape
      }
    }
    dict for {shape number} $tally_final {
      set before [expr {[dict exists $tally_start $shape] ? [dict get $tally_start $shape] : 0}]
      for {set index $before} {$index < $number} {incr index} {
        lappend gained $shape
      }
    }
    puts "$name: [dict get $counts start] shapes in the start, [dict get $counts final] in the final, [llength $lost] lost, [llength $gained] gained"
    foreach shape [lrange $lost 0 4] {
      puts "  lost   $shape"
    }
    foreach shape [lrange $gained 0 4] {
      puts "  gained $shape"
    }
    if {[llength $lost] + [llength $gained] > 0} {
      lappend failures "$name differs in [expr {[llength $lost] + [llength $gained]}] shapes ([llength $lost] lost, [llength $gained] gained)"
    } else {
      lappend unchanged "$name [dict get $counts start]"
    }
  }
}

if {[llength $failures] > 0} {
  puts "POWER-GRID FAIL: [join $failures {, }]"
  exit 1
}
puts "POWER-GRID PASS: [join $unchanged { and }] shapes unchanged"
exit 0
