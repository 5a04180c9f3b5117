# Clock pin slew
# Sign-off holds every register clock pin to 60 ps of slew at the typical corner. The flow loads the slow
# and fast views only, so it holds the pins to CLOCK_SLEW_PS at the slow corner, where slews are longest.
# A clock buffer that drives a pin over the limit takes the next size up; a clock gate is reported only.

set ::clock_buffer_ladder {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

proc clock_pins_over {limit_ps} {
  set over {}
  foreach pin [get_pins */CLK] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![string match SDFH* $master] && ![string match DFF* $master]} {
      continue
    }
    set slew [get_property $pin slew_max]
    if {$slew > $limit_ps} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

# PARASITICS names the estimate to refresh after each round: -placement, -global_routing, or empty where
# extracted parasitics stand.
proc repair_clock_slew {limit_ps parasitics} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  for {set round 0} {$round < 3} {incr round} {
    set over [clock_pins_over $limit_ps]
    if {[llength $over] == 0} {
      break
    }
    set drivers {}
    foreach item $over {
      set pin [get_pins [lindex $item 0]]
      foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        set name [get_full_name [get_cells -of_objects $driver]]
        if {$name ni $drivers} {
          lappend drivers $name
        }
      }
    }
    set resized 0
    foreach name $drivers {
      set inst [$block findInst $name]
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $::clock_buffer_ladder $master]
      if {$index < 0 || $index == [llength $::clock_buffer_ladder] - 1} {
        puts "Clock slew: $name ($master) drives pins over $limit_ps ps and has no larger size"
        continue
      }
      $inst swapMaster [$db findMaster [lindex $::clock_buffer_ladder [expr {$index + 1}]]]
      incr resized
    }
    puts [format "Clock slew round %d: %d pins over %s ps, %d drivers resized" $round [llength $over] $limit_ps $resized]
    if {$resized == 0} {
      break
    }
    if {$parasitics ne ""} {
      estimate_parasitics $parasitics
    }
  }
  set over [clock_pins_over $limit_ps]
  puts [format "Clock slew: %d register clock pins over %s ps at the slow corner" [llength $over] $limit_ps]
  return [llength $over]
}
