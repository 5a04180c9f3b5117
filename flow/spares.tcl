# Spare cells for metal-only changes
# Each cluster holds one of every gate in SPARE_GATES, a scan flop and a tie cell that ties every
# spare input low. Clusters sit on a grid of SPARE_PITCH_UM over the rows, and again at half that
# pitch around the cells of each region in SPARE_DENSE, whose clock list is taken in turn by the four
# clusters there. Gates and tie cells are dont_touch. The
# flops are left free, because the tree builder stops on a dont_touch sink (ODB-0370).

proc spare_cluster_fits {x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set halo [expr {2 * $dbu}]
    if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
      return 0
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$x >= [$box xMin] + 2 * $dbu && $x < [$box xMax] - 2 * $dbu && $y >= [$box yMin] && $y < [$box yMax]} {
      return 1
    }
  }
  return 0
}

proc spare_cluster {name x y clock} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set tie [odb::dbInst_create $block [$db findMaster $::env(SPARE_TIE_CELL)] ${name}_tie]
  set tie_net [odb::dbNet_create $block ${name}_tie_lo]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set index 0
  foreach master_name $::env(SPARE_GATES) {
    set master [$db findMaster $master_name]
    set gate [odb::dbInst_create $block $master ${name}_gate_$index]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        [$gate findITerm [$mterm getName]] connect $tie_net
      }
    }
    lappend cells $gate
    incr index
  }
  set flop [odb::dbInst_create $block [$db findMaster $::env(SPARE_FLOP)] ${name}_flop]
  [$flop findITerm D] connect $tie_net
  [$flop findITerm CLK] connect [[$block findBTerm $clock] getNet]
  [$flop findITerm SE] connect [$block findNet scan_en]
  [$flop findITerm QN] connect [odb::dbNet_create $block ${name}_flop_qn]

  # Cells in short rows around the cluster point; detailed placement makes them legal
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {2 * $dbu}]
  set height [[$tie getMaster] getHeight]
  set offset 0
  foreach cell [concat $cells [list $flop]] {
    set row [expr {$offset / $width}]
    set column [expr {$offset % $width}]
    $cell setLocation [expr {$x - $width / 2 + $column}] [expr {$y + ($row - 2) * $height}]
    $cell setPlacementStatus PLACED
    incr offset [[$cell getMaster] getWidth]
  }
  foreach cell $cells {
    set_dont_touch [get_cells [$cell getName]]
  }
  set_dont_touch [get_nets ${name}_tie_lo]
  return [expr {[llength $cells] + 1}]
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set pitch [expr {round($::env(SPARE_PITCH_UM) * $dbu)}]
  set points {}

  # Regular grid over the rows
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      lappend points [list $x $y clk]
    }
  }

  # Dense regions: a half-pitch square of four clusters on the centre of the region's cells
  set half [expr {$pitch / 2}]
  foreach {pattern clock} $::env(SPARE_DENSE) {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]]} {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count == 0} {
      error "no cells match the spare region $pattern"
    }
    set centre_x [expr {round($sum_x / $count)}]
    set centre_y [expr {round($sum_y / $count)}]
    puts [format "Spare region %s: %d cells, centre %.2f %.2f um" $pattern $count \
      [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
    set clocks [split $clock ,]
    set index 0
    foreach dx [list -$half $half] {
      foreach dy [list -$half $half] {
        set cluster_clock [lindex $clocks [expr {$index % [llength $clocks]}]]
        lappend points [list [expr {$centre_x + $dx / 2}] [expr {$centre_y + $dy / 2}] $cluster_clock]
        incr index
      }
    }
  }

  set clusters 0
  set cells 0
  set report [open $::env(REPORT_DIR)/spares.txt w]
  foreach point $points {
    lassign $point x y clock
    if {![spare_cluster_fits $x $y]} {
      continue
    }
    set name [format "spare_%03d" $clusters]
    incr cells [spare_cluster $name $x $y $clock]
    puts $report [format "%s %.2f %.2f %s" $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $clock]
    incr clusters
  }
  close $report
  puts "Spares: $clusters clusters, $cells cells"
}
