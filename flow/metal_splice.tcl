# Wires of the changed nets from the scratch route, spliced into the edited database
# The DEF's routing statements are encoded as read_def encodes them. Every other net keeps the wire
# that the database already holds.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set file [open $::env(CHANGED_NETS)]
set changed [dict create]
foreach name [split [string trim [read $file]] \n] {
  dict set changed $name 1
}
close $file

# Routing statements of the changed nets
set file [open $::env(ROUTED_DEF)]
set text [read $file]
close $file
set start [string first "\nNETS " $text]
set end [string first "\nEND NETS" $text]
if {$start < 0 || $end < 0} {
  error "no NETS section in $::env(ROUTED_DEF)"
}
set routes [dict create]
foreach statement [split [string range $text $start $end] ";"] {
  if {![regexp {^\s*-\s+(\S+)} $statement -> name] || ![dict exists $changed $name]} {
    continue
  }
  set routed [string first "+ ROUTED" $statement]
  if {$routed >= 0} {
    dict set routes $name [string range $statement [expr {$routed + 8}] end]
  }
}

proc find_via {name} {
  set via [$::tech findVia $name]
  if {$via ne "NULL"} {
    return [list tech $via]
  }
  set via [$::block findVia $name]
  if {$via ne "NULL"} {
    return [list block $via]
  }
  error "via $name is not in the database"
}

proc encode_route {net route} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set tokens [regexp -all -inline {\(|\)|[^\s()]+} $route]
  set index 0
  set count [llength $tokens]
  set x 0
  set y 0
  set new_path 1
  while {$index < $count} {
    set token [lindex $tokens $index]
    incr index
    if {$token eq "NEW"} {
      set new_path 1
    } elseif {$new_path} {
      set layer [$::tech findLayer $token]
      if {$layer eq "NULL"} {
        error "[$net getName]: no layer $token"
      }
      $encoder newPath $layer ROUTED
      set new_path 0
    } elseif {$token eq "("} {
      set values {}
      while {[set token [lindex $tokens $index]] ne ")"} {
        lappend values $token
        incr index
      }
      incr index
      lassign $values point_x point_y extension
      set x [expr {$point_x eq "*" ? $x : $point_x}]
      set y [expr {$point_y eq "*" ? $y : $point_y}]
      if {$extension eq ""} {
        $encoder addPoint $x $y
      } else {
        $encoder addPoint $x $y $extension
      }
    } elseif {$token eq "RECT"} {
      lassign [lrange $tokens [expr {$index + 1}] [expr {$index + 4}]] x1 y1 x2 y2
      if {[lindex $tokens $index] ne "(" || [lindex $tokens [expr {$index + 5}]] ne ")"} {
        error "[$net getName]: cannot read RECT"
      }
      $encoder addRect $x1 $y1 $x2 $y2
      incr index 6
    } elseif {$token in {MASK VIRTUAL TAPER TAPERRULE STYLE}} {
      error "[$net getName]: $token is not read here"
    } else {
      lassign [find_via $token] kind via
      if {$kind eq "tech"} {
        $encoder addTechVia $via
      } else {
        $encoder addVia $via
      }
    }
  }
  $encoder end
}

set spliced 0
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the database"
  }
  if {![dict exists $routes $name]} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "changed net $name has no route"
    }
    continue
  }
  encode_route $net [dict get $routes $name]
  incr spliced
}
puts "Spliced wires of $spliced changed nets"

# Layers of the new wires, cuts included
set layers [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [dict keys $routes] {
  set paths [odb::dbWirePathItr]
  $paths begin [[$block findNet $name] getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach box [$via getBoxes] {
          dict incr layers [[$box getTechLayer] getName]
        }
      } else {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set summary [open $::env(SPLICE_SUMMARY) w]
puts $summary "nets_spliced $spliced"
foreach layer [lsort [dict keys $layers]] {
  puts $summary "new_wire_shapes $layer [dict get $layers $layer]"
}
close $summary

write_db $::env(STAGE_OUTPUT)
