# Route of the changed nets alone, in a scratch session from the DEF
# The detailed router moves neighbours and clock trunks on a routed block whatever their wire type says.
# Every other net is therefore made special here, with its shapes as special wires, so that the router
# takes it as fixed. The same session on the .odb crashed, so it reads the DEF.
set_thread_count $::env(THREADS)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  if {[$block findNet $name] eq "NULL"} {
    error "changed net $name is not in the DEF"
  }
  dict set changed $name 1
}
close $file

# Patches
# The path iterator leaves out a wire's RECT patches, so they are taken from the DEF's text, where each
# stands on a line of its own after its point.
set patches [dict create]
set file [open $::env(STAGE_INPUT)]
set in_nets 0
set net ""
while {[gets $file line] >= 0} {
  if {[regexp {^NETS } $line]} {
    set in_nets 1
  } elseif {[regexp {^END NETS} $line]} {
    break
  } elseif {$in_nets && [regexp {^\s*- (\S+)} $line -> net]} {
  } elseif {$in_nets && [regexp {RECT} $line]} {
    if {![regexp {NEW (\S+) (?:TAPER |TAPERRULE \S+ )?\( (-?\d+) (-?\d+)(?: -?\d+)? \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} \
        $line -> layer x y x1 y1 x2 y2]} {
      error "cannot read the patch of $net: $line"
    }
    dict lappend patches $net [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
  }
}
close $file

# Held nets
set held 0
set shapes 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via $x $y NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x1 y1 x2 y2
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
      incr shapes
    }
    dict unset patches [$net getName]
  }
  $net setSpecial
  incr held
}
foreach name [dict keys $patches] {
  if {![dict exists $changed $name]} {
    error "patches of $name found no net"
  }
}
puts "Held nets: $held with $shapes shapes, changed nets: [dict size $changed]"

# Obstructions where an earlier round left a marker at a changed net
# The router takes the held nets' special shapes without their corner spacing, which is most of the
# markers. Each held shape that a marker names, on the marker's layer and within a micron of it, is
# copied as an obstruction, to which the router keeps every rule. A marker that names no held net is
# blocked itself, widened by the layer's spacing.
set obstructions 0
if {[file exists $::env(OBSTRUCTIONS)]} {
  set file [open $::env(OBSTRUCTIONS)]
  set mirrored [dict create]
  foreach line [split [string trim [read $file]] \n] {
    if {$line eq ""} {
      continue
    }
    set others [lassign $line name x1 y1 x2 y2]
    set layer [$tech findLayer $name]
    if {[llength $others] == 0} {
      set space [$layer getSpacing]
      odb::dbObstruction_create $block $layer [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]
      incr obstructions
      continue
    }
    set reach [$block getDbUnitsPerMicron]
    foreach other $others {
      set net [$block findNet $other]
      if {$net eq "NULL"} {
        error "marker names net $other, which is not in the DEF"
      }
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $layer} {
            continue
          }
          if {[$box xMin] > $x2 + $reach || [$box xMax] < $x1 - $reach || [$box yMin] > $y2 + $reach || [$box yMax] < $y1 - $reach} {
            continue
          }
          set key [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {![dict exists $mirrored $key]} {
            dict set mirrored $key 1
            odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            incr obstructions
          }
        }
      }
    }
  }
  close $file
}
puts "Obstructions from earlier markers: $obstructions"

# Global and detailed route of the changed nets below the held layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(METAL_TOP_LAYER)
global_route -congestion_iterations 50 -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1

# A marker against one of this session's obstructions is no shape of the layout: the splice checks the
# real wires, and a marker there comes back as an obstruction. Any other marker stops the round.
set markers 0
set obstruction_markers 0
set drc [open $::env(ROUTE_DRC)]
set type ""
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    # A marker whose sources are not given counts in full
    if {$type ne ""} {
      incr markers
    }
    set type $line
  } elseif {$type ne "" && [regexp {^\s*srcs:} $line]} {
    if {[string match "*obstruction:*" $line]} {
      incr obstruction_markers
    } else {
      incr markers
    }
    set type ""
  }
}
close $drc
if {$type ne ""} {
  incr markers
}
puts "Router DRC markers: $markers, and $obstruction_markers against obstructions"
set summary [open $::env(ROUTE_SUMMARY) w]
puts $summary "held_nets $held"
puts $summary "changed_nets [dict size $changed]"
puts $summary "obstructions $obstructions"
puts $summary "router_drc_markers $markers"
puts $summary "router_markers_at_obstructions $obstruction_markers"
close $summary
if {$markers > 0} {
  error "$markers router DRC markers"
}

write_def $::env(STAGE_OUTPUT)
