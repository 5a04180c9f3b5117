# Register clock arrivals at one corner on the final database: quantiles, the groups at both ends, and
# the buffer stages from the clock port to the earliest and the latest register.
# Usage: STAGE_INPUT=build/flow/final/rob.odb SPEF=build/flow/final/rob.spef CORNERS=ss openroad scripts/clock_spread.tcl
# with the flow's settings in the environment (see flow/load.tcl).
source $::env(FLOW_DIR)/load.tcl
set ::clock_tree_built 1
source $::env(SDC)
read_spef $::env(SPEF)

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match SDF* $ref] && ![string match DFF* $ref]} {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  lappend arrivals [list $arrival [get_full_name $pin]]
}
set arrivals [lsort -real -index 0 $arrivals]
set count [llength $arrivals]
if {$count == 0} {
  error "no register clock pins"
}
puts "registers $count"
foreach quantile {0.0 0.01 0.05 0.5 0.95 0.99 1.0} {
  set index [expr {min(int($quantile * $count), $count - 1)}]
  puts [format "arrival_ps_q%s %.1f" $quantile [lindex $arrivals $index 0]]
}

# Groups: the name up to its second level
proc groups {entries} {
  set result [dict create]
  foreach entry $entries {
    regexp {^([^.\[]+[.\[]?[^.\[]*)} [lindex $entry 1] -> group
    dict incr result $group
  }
  return $result
}
puts "earliest_2pct_groups [groups [lrange $arrivals 0 [expr {int(0.02 * $count)}]]]"
puts "latest_2pct_groups [groups [lrange $arrivals [expr {int(0.98 * $count)}] end]]"

# Stages from the register back to the port, by the drivers of its clock nets
proc clock_stages {pin_name} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]]
  set iterm [$inst findITerm CLK]
  set stages {}
  while {$iterm ne ""} {
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      lappend stages "port [[lindex [$net getBTerms] 0] getName]"
      break
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    lappend stages "[$driver getName] [[$driver getMaster] getName] fanout [expr {[llength [$net getITerms]] - 1}]"
    set iterm ""
    foreach input {A CLK} {
      if {[$driver findITerm $input] ne "NULL"} {
        set iterm [$driver findITerm $input]
        break
      }
    }
  }
  return $stages
}
foreach end {0 end} {
  set entry [lindex $arrivals $end]
  puts [format "path %s %.1f ps" [lindex $entry 1] [lindex $entry 0]]
  foreach stage [clock_stages [lindex $entry 1]] {
    puts "  $stage"
  }
}
