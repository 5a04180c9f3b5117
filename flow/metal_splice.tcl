# Wires of the changed nets from the scratch route, spliced into the edited database
# The DEF's routing statements are encoded as read_def encodes them. Every other net keeps the wire
# that the database already holds.
set_thread_count $::env(THREADS)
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
proc read_routes {def_file names} {
  set file [open $def_file]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    error "no NETS section in $def_file"
  }
  set routes [dict create]
  foreach statement [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name] || ![dict exists $names $name]} {
      continue
    }
    set routed [string first "+ ROUTED" $statement]
    if {$routed >= 0} {
      dict set routes $name [string range $statement [expr {$routed + 8}] end]
    }
  }
  return $routes
}
set routes [read_routes $::env(ROUTED_DEF) $changed]

# Trimmed nets keep their wires but for the branches that flow/trim_wire.py took off in the edit's DEF
set trimmed [dict create]
if {[info exists ::env(TRIMMED_NETS)]} {
  set file [open $::env(TRIMMED_NETS)]
  foreach name [split [string trim [read $file]] \n] {
    dict set trimmed $name 1
  }
  close $file
}
set trimmed_routes [expr {[dict size $trimmed] > 0 ? [read_routes $::env(TRIMMED_DEF) $trimmed] : {}}]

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
foreach name [lsort [dict keys $trimmed]] {
  if {![dict exists $trimmed_routes $name]} {
    error "trimmed net $name has no route"
  }
  encode_route [$block findNet $name] [dict get $trimmed_routes $name]
}
puts "Trimmed wires of [dict size $trimmed] nets"

# Layers of the new wires, cuts included
set layers [dict create]
set bounds [dict create]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach name [dict keys $routes] {
  set paths [odb::dbWirePathItr]
  $paths begin [[$block findNet $name] getWire]
  set bound {1e18 1e18 -1e18 -1e18}
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      lassign $bound x1 y1 x2 y2
      set bound [list [expr {min($x1, [$shape xMin])}] [expr {min($y1, [$shape yMin])}] \
        [expr {max($x2, [$shape xMax])}] [expr {max($y2, [$shape yMax])}]]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach via_box [$via getBoxes] {
          dict incr layers [[$via_box getTechLayer] getName]
        }
      } else {
        dict incr layers [[$shape getTechLayer] getName]
      }
    }
  }
  dict set bounds $name $bound
}
set summary [open $::env(SPLICE_SUMMARY) w]
puts $summary "nets_spliced $spliced"
puts $summary "nets_trimmed [dict size $trimmed]"
foreach layer [lsort [dict keys $layers]] {
  puts $summary "new_wire_shapes $layer [dict get $layers $layer]"
}
close $summary

write_db $::env(STAGE_OUTPUT)

# Markers at the changed nets
# In the scratch session the held nets are special, and the router's checker then passes corner
# spacing to their shapes that sign-off fails. So each changed net is checked here, among regular
# nets, in a box around its wire, and its markers go back to the scratch route as obstructions.
set dbu [$block getDbUnitsPerMicron]
set markers [dict create]
set report $::env(STAGE_DIR)/splice_drc.rpt
foreach name [lsort [dict keys $routes]] {
  lassign [dict get $bounds $name] x1 y1 x2 y2
  drt::check_drc -box [list [expr {$x1 - $dbu}] [expr {$y1 - $dbu}] [expr {$x2 + $dbu}] [expr {$y2 + $dbu}]] \
    -output_file $report
  set file [open $report]
  set text [read $file]
  close $file
  foreach {-> type sources x1 y1 x2 y2 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {"net:$name" ni [split $sources " "]} {
      continue
    }
    # Each marker is kept with the other nets that it names, which the next round mirrors as obstructions
    set others [lmap source [split $sources " "] {
      expr {[string match net:* $source] && $source ne "net:$name" ? [string range $source 4 end] : [continue]}
    }]
    set key [list $layer {*}[lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}] {*}$others]
    dict set markers $key [list $type $sources]
  }
}
set file [open $::env(MARKERS) w]
dict for {key about} $markers {
  puts $file $key
  puts "Marker at a changed net: $key $about"
}
close $file
set summary [open $::env(SPLICE_SUMMARY) a]
puts $summary "changed_net_markers [dict size $markers]"
close $summary
