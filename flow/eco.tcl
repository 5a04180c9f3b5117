# Functional ECO on a finished database: cone copy, placement of the new cells, incremental routing
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set eco $::env(ECO_NAME)
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set reports $::env(REPORT_DIR)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

if {$route} {
  remove_fillers
  global_route -start_incremental
}

# New netlist
# Yosys writes one cell a statement and each pin on a line of its own, with buses as one concatenation MSB first.
proc net_tokens {connection} {
  set connection [string trim $connection]
  if {[string index $connection 0] eq "\{"} {
    set connection [string range $connection 1 end-1]
  }
  regexp -all -inline {\\\S+ (?:\[\d+\])?|[^\s,]+} $connection
}

set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file
set cell_master [dict create]
set cell_pins [dict create]
set net_driver [dict create]
set net_loads [dict create]
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\w+)\s+(\\\S+ |\S+)\s+\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output wire assign}} {
    continue
  }
  set name [string trim $name]
  set db_master [[ord::get_db] findMaster $master]
  if {$db_master eq "NULL"} {
    error "no master $master for $name"
  }
  dict set cell_master $name $master
  foreach line [split $body \n] {
    if {![regexp {^\s*\.(\w+)\((.*)\),?\s*$} $line -> pin connection]} {
      continue
    }
    set tokens [lmap token [net_tokens $connection] {string trim $token}]
    set width [llength $tokens]
    set bit [expr {$width - 1}]
    foreach token $tokens {
      set pin_name [expr {$width > 1 || [$db_master findMTerm $pin] eq "NULL" ? "$pin\[$bit\]" : $pin}]
      incr bit -1
      dict set cell_pins $name $pin_name $token
      set mterm [$db_master findMTerm $pin_name]
      if {$mterm eq "NULL"} {
        error "no pin $pin_name on $master"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set net_driver $token [list $name $pin_name]
      } else {
        dict lappend net_loads $token [list $name $pin_name]
      }
    }
  }
}
puts "New netlist: [dict size $cell_master] cells"

# Database names escape the brackets of an escaped Verilog identifier
proc db_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string map {\[ \\\[ \] \\\]} [string range $name 1 end]]
  }
  return $name
}

proc is_register {master} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master
}

# Changed and new registers
# The revision names its changed registers, because no tool here finds them. A register of the new netlist that the database lacks must be one of its new flops.
# Patterns are regular expressions on the register name without the suffix that Yosys adds after a dollar sign.
proc register_name {name} {
  lindex [split [string trim $name "\\ "] "\$"] 0
}
# The lists are split on white space, not read as Tcl lists, so that their backslashes stay.
set register_patterns [regexp -all -inline {\S+} $::env(ECO_REGISTERS)]
set new_register_patterns [regexp -all -inline {\S+} $::env(ECO_NEW_REGISTERS)]
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[regexp "^($pattern)\$" [register_name $name]]} {
      return 1
    }
  }
  return 0
}
set changed {}
set new_flops {}
dict for {name master} $cell_master {
  if {![is_register $master]} {
    continue
  }
  set db_inst [$block findInst [db_name $name]]
  if {$db_inst eq "NULL"} {
    if {![matches_any $name $new_register_patterns]} {
      error "register $name is in the new netlist but not in the database"
    }
    lappend new_flops $name
  } elseif {[matches_any $name $register_patterns]} {
    lappend changed $name
  }
}
foreach pattern [concat $register_patterns $new_register_patterns] {
  set found 0
  foreach name [concat $changed $new_flops] {
    incr found [matches_any $name [list $pattern]]
  }
  if {$found == 0} {
    error "register pattern $pattern matches nothing"
  }
}
puts "Changed registers: [llength $changed], new registers: [llength $new_flops]"

# Cut points
# A cone stops at a register or macro output, a port, or the D net of an unchanged register. The last is exact because an unchanged register has the same next state in both netlists.
set leaf_net [dict create]
set cone_cells {}
set visited [dict create]
set stack {}
foreach name [concat $changed $new_flops] {
  lappend stack [dict get $cell_pins $name D]
}
while {[llength $stack] > 0} {
  set token [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  if {[dict exists $visited $token]} {
    continue
  }
  dict set visited $token 1
  if {[dict exists $net_loads $token]} {
    set cut ""
    foreach load [dict get $net_loads $token] {
      lassign $load name pin
      if {$pin eq "D" && [is_register [dict get $cell_master $name]] && $name ni $changed && $name ni $new_flops} {
        set cut [[[$block findInst [db_name $name]] findITerm D] getNet]
        break
      }
    }
    if {$cut ne ""} {
      dict set leaf_net $token $cut
      continue
    }
  }
  if {![dict exists $net_driver $token]} {
    set bterm [$block findBTerm $token]
    if {$bterm eq "NULL"} {
      error "net $token of the new netlist has no driver and is no port"
    }
    dict set leaf_net $token [$bterm getNet]
    continue
  }
  lassign [dict get $net_driver $token] name pin
  set master [dict get $cell_master $name]
  if {$name in $new_flops} {
    continue
  }
  if {[is_register $master] || [[[ord::get_db] findMaster $master] isBlock]} {
    dict set leaf_net $token [[[$block findInst [db_name $name]] findITerm $pin] getNet]
    continue
  }
  lappend cone_cells $name
  dict for {input token_in} [dict get $cell_pins $name] {
    if {$input ne $pin} {
      lappend stack $token_in
    }
  }
}
set cone_cells [lsort -unique $cone_cells]
puts "Cone cells to copy: [llength $cone_cells], cut nets: [dict size $leaf_net]"

# Copy of the cones
set added {}
set touched_nets {}
set new_net [dict create]
set count 0
proc patch_net {token} {
  upvar leaf_net leaf_net new_net new_net block block eco eco count count touched_nets touched_nets
  if {[dict exists $leaf_net $token]} {
    set net [dict get $leaf_net $token]
  } elseif {[dict exists $new_net $token]} {
    set net [dict get $new_net $token]
  } else {
    set net [odb::dbNet_create $block ${eco}_net_[incr count]]
    dict set new_net $token $net
  }
  lappend touched_nets [$net getName]
  return $net
}
foreach name $cone_cells {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $cell_master $name]] ${eco}_cell_[incr count]]
  lappend added $inst
  dict for {pin token} [dict get $cell_pins $name] {
    [$inst findITerm $pin] connect [patch_net $token]
  }
}

# New flops
# Each takes the scan master of its size, so that it joins a chain like every other register.
set scan_enable [$block findNet scan_en]
set new_flop_insts {}
foreach name $new_flops {
  set master [dict get $cell_master $name]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "new register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
  lappend added $inst
  lappend new_flop_insts [list $inst $name]
  [$inst findITerm D] connect [patch_net [dict get $cell_pins $name D]]
  [$inst findITerm QN] connect [patch_net [dict get $cell_pins $name QN]]
  [$inst findITerm SE] connect $scan_enable
}

# Changed registers take their new next state
set old_nets {}
foreach name $changed {
  set iterm [[$block findInst [db_name $name]] findITerm D]
  lappend old_nets [$iterm getNet]
  $iterm disconnect
  $iterm connect [patch_net [dict get $cell_pins $name D]]
}

# Dead logic
# The worklist holds names, because a destroyed object must not be touched again.
set removed 0
set work {}
foreach net $old_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend work [[$iterm getInst] getName]
    }
  }
}
while {[llength $work] > 0} {
  set inst [$block findInst [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [is_register [[$inst getMaster] getName]]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
        set live 1
      }
    } else {
      lappend inputs $net
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set net [$iterm getNet]
      $iterm disconnect
      odb::dbNet_destroy $net
    }
  }
  odb::dbInst_destroy $inst
  incr removed
  foreach net $inputs {
    lappend touched_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend work [[$iterm getInst] getName]
      }
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
puts "Cells added: [llength $added], removed: $removed"

# Start places
# A new cell starts at the mean place of the old cells on its nets and then is legalized.
foreach inst $added {
  set sum_x 0
  set sum_y 0
  set number 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
        lassign [$neighbour getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr number
      }
    }
  }
  if {$number == 0} {
    set core [$block getCoreArea]
    set sum_x [expr {([$core xMin] + [$core xMax]) / 2}]
    set sum_y [expr {([$core yMin] + [$core yMax]) / 2}]
    set number 1
  }
  $inst setLocation [expr {$sum_x / $number}] [expr {$sum_y / $number}]
  $inst setPlacementStatus PLACED
}

# Clock leaves and scan chains of the new flops
# A new flop takes the clock net of the nearest flop of its domain and follows that flop in its chain.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    foreach pin {CLK A} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL"} {
        return [clock_port [$input getNet]]
      }
    }
  }
  error "no clock port behind net [$net getName]"
}
foreach pair $new_flop_insts {
  lassign $pair inst name
  set domain [dict get $cell_pins $name CLK]
  lassign [$inst getLocation] x y
  set nearest ""
  set nearest_distance 1e18
  foreach other [$block getInsts] {
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $nearest_distance && [clock_port [[$other findITerm CLK] getNet]] eq $domain} {
      set nearest $other
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    error "no flop on clock $domain for [$inst getName]"
  }
  [$inst findITerm CLK] connect [[$nearest findITerm CLK] getNet]
  set chain_net [[$nearest findITerm QN] getNet]
  set next ""
  foreach iterm [$chain_net getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || ($pin eq "A" && [string match scan_out_buffer_* [[$iterm getInst] getName]])} {
      set next $iterm
    }
  }
  if {$next eq ""} {
    error "flop [$nearest getName] has no scan successor"
  }
  $next disconnect
  $next connect [[$inst findITerm QN] getNet]
  [$inst findITerm SI] connect $chain_net
  lappend touched_nets [[[$inst findITerm CLK] getNet] getName] [$chain_net getName]
  puts "New flop [$inst getName]: clock net [[[$inst findITerm CLK] getNet] getName], after [$nearest getName] in its chain"
}
global_connect

# Incremental placement
# Every old cell is locked, so that only the patch moves.
set patch [dict create]
foreach inst $added {
  dict set patch $inst 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $patch $inst]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set summary [open $reports/${eco}_patch.txt w]
puts $summary "changed_registers [llength $changed]"
puts $summary "new_registers [llength $new_flops]"
puts $summary "cone_cells [llength $cone_cells]"
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed $removed"
puts $summary "nets_touched [llength [lsort -unique $touched_nets]]"
foreach name [concat $changed $new_flops] {
  puts $summary "register [db_name $name]"
}
close $summary

if {!$route} {
  estimate_parasitics -placement
  write_stage_reports ${eco}_place
  write_db $::env(STAGE_DIR)/rob.odb
  exit
}

# Incremental routing
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/${eco}_route_drc.rpt -verbose 1

# Fill and views
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
estimate_parasitics -global_routing
write_stage_reports $eco

write_db $::env(STAGE_DIR)/rob.odb
write_def $::env(STAGE_DIR)/rob.def
write_verilog $::env(STAGE_DIR)/rob.v
