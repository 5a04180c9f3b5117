# Reroute of the nets that an ECO changed
# Every other net keeps its wires and its guides. The router reads a routed database back cleanly only
# if that database was never extracted and the clock nets' non-default rules are off while it routes
# (R24), so the detailed route runs in flow/eco_route.tcl on a database that these procedures wrote.

# Pins of a net
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

# A cell's place and footprint. A threshold swap keeps the footprint and every pin shape, so it keeps
# the wires too.
proc cell_footprint {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "" size
  return [list {*}[$inst getLocation] [$inst getOrient] $size]
}

# Pins of every signal net and the footprint of every cell, before the edits
proc layout_snapshot {} {
  set block [ord::get_db_block]
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set pins [$net getName] [net_pins $net]
    }
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_footprint $inst]
  }
  return [list $pins $cells]
}

# Nets whose pins changed, and the nets of every cell that is new, moved or resized
proc changed_nets {snapshot} {
  lassign $snapshot pins cells
  set block [ord::get_db_block]
  set changed [dict create]
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net getSigType] ni {POWER GROUND} && (![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net])} {
      dict set changed $name 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_footprint $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] 1
      }
    }
  }
  return [lsort [dict keys $changed]]
}

# Guides of every net, to be given back to the nets that keep their wires
proc saved_guides {} {
  set guides [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set entries {}
    foreach guide [$net getGuides] {
      lappend entries [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set guides [$net getName] $entries
  }
  return $guides
}

# Wires off the changed nets
# The changed nets keep the guides of the session's global route, and every other net takes its saved
# guides back. Returns the number of nets that lost a wire.
proc unroute_changed {names saved} {
  set block [ord::get_db_block]
  set changed [dict create]
  foreach name $names {
    dict set changed $name 1
  }
  set kept 0
  dict for {name entries} $saved {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $changed $name]} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry $entries {
      lassign $entry layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    incr kept
  }

  set unrouted 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unrouted
    }
  }
  puts "Reroute: $unrouted of [llength $names] changed nets unrouted, $kept nets keep their guides"
  return $unrouted
}

# Clock rules off and back
# The router reads a rule net's tapered pin-access shapes without the taper and marks them against the
# rule's spacing, about 200 false markers on a routed block. Sign-off holds them to the LEF's spacing.
proc clock_rules_off {} {
  set rules [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
      dict set rules [$net getName] $rule
      $net setNonDefaultRule NULL
    }
  }
  puts "Non-default rules taken off [dict size $rules] nets"
  return $rules
}

proc clock_rules_back {rules} {
  set block [ord::get_db_block]
  dict for {name rule} $rules {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name with a non-default rule is gone"
    }
    $net setNonDefaultRule $rule
  }
  puts "Non-default rules put back on [dict size $rules] nets"
}

# Changed nets, one a line, for the wire comparison of the run records
proc write_net_list {names file_name} {
  set file [open $file_name w]
  foreach name $names {
    puts $file $name
  }
  close $file
}
