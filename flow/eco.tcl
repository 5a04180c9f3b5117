# Functional ECO on a finished database

# A routed start has its clock tree, so the constraints propagate the clocks.
set route [expr {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE)}]
set ::clock_tree_built $route
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/reroute.tcl

set eco $::env(ECO_NAME)
set reports $::env(REPORT_DIR)

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
# The platform's clock wire estimate is well above M5, where the clock trunks run.
set_wire_rc -clock -layer M5

# Start places, and the fill taken out so that the patch can be placed
if {$route} {
  set snapshot [layout_snapshot]
}
set start_place [dict create]
set start_master [dict create]
set resized 0
set fill_before 0
foreach inst [$block getInsts] {
  dict set start_place [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
  dict set start_master [$inst getName] [[$inst getMaster] getName]
  if {[string match FILLER* [[$inst getMaster] getName]] || [string match DECAP* [[$inst getMaster] getName]]} {
    incr fill_before
  }
}
if {$route} {
  remove_fillers
}

# Cell kinds
proc is_register {master} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} $master
}

proc is_buffer {master} {
  regexp {^(BUF|HB\d)} $master
}

proc is_physical {master} {
  regexp {^(TAPCELL|FILLER|DECAP)} $master
}

proc is_clock_pin {pin} {
  expr {$pin in {CLK rclk wclk}}
}

# Logic function of a kit cell: its name without drive strength and threshold flavour
proc cell_function {master} {
  regsub {x(p?[0-9]+)(p[0-9]+)?f?_ASAP7_75t_(R|L|SL)$} $master "" function
  return $function
}

# A key for a gate and the classes on its inputs. Inputs that the gate treats alike are sorted, so that
# pin swaps made by timing repair still match: every input of a plain AND, OR or XOR gate, and each
# group A1, A2, ... of an AND-OR gate.
proc gate_key {function inputs} {
  if {[regexp {^(N?AND|N?OR|XN?OR)[0-9]$} $function]} {
    return [list $function [lsort [dict values $inputs]]]
  }
  set groups [dict create]
  foreach pin [lsort [dict keys $inputs]] {
    set group [expr {[regexp {^([A-Z])[0-9]$} $pin -> letter] ? $letter : $pin}]
    dict lappend groups $group [dict get $inputs $pin]
  }
  set key [list $function]
  foreach group [lsort [dict keys $groups]] {
    lappend key $group [lsort [dict get $groups $group]]
  }
  return $key
}

# Database names escape the brackets of an escaped Verilog identifier
proc db_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string map {\[ \\\[ \] \\\]} [string trim [string range $name 1 end]]]
  }
  return $name
}

# Names as written in RTL, from either netlist, and a register's name without the suffix that Yosys
# adds after a dollar sign
proc plain_name {name} {
  if {[string index $name 0] eq "\\"} {
    return [string trim [string range $name 1 end]]
  }
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc register_name {name} {
  lindex [split [plain_name $name] "\$"] 0
}

# New netlist
# Yosys writes one statement per cell with each pin on a line of its own. A connection is a bit, a whole
# bus, a part of one or a concatenation, MSB first, so every connection is expanded to single bits.
set file [open $::env(ECO_NETLIST)]
set text [read $file]
close $file

set bus_range [dict create]
set statements [split $text ";"]
foreach statement $statements {
  if {[regexp {^\s*(?:input|output|wire)\s+\[(\d+):(\d+)\]\s+(\\\S+ |[\w$]+)\s*$} $statement -> msb lsb name]} {
    dict set bus_range [string trim $name] [list $msb $lsb]
  }
}

proc bit_name {name index} {
  if {[string index $name 0] eq "\\"} {
    return "[string range $name 1 end]\[$index\]"
  }
  return "$name\[$index\]"
}

proc expand_bits {connection} {
  upvar #0 bus_range bus_range
  set connection [string trim $connection]
  if {[string index $connection 0] eq "\{"} {
    set connection [string range $connection 1 end-1]
  }
  # An escaped name ends at a space
  append connection " "
  set bits {}
  foreach token [regexp -all -inline {\\\S+ (?:\[\d+(?::\d+)?\])?|\d+'[bh][0-9a-fA-FxXzZ]+|[A-Za-z_][\w$]*(?:\[\d+(?::\d+)?\])?} $connection] {
    if {[regexp {^(\d+)'b([01xXzZ]+)$} $token -> width value]} {
      foreach digit [split $value ""] {
        lappend bits [expr {$digit eq "1" ? "CONST1" : "CONST0"}]
      }
      continue
    }
    if {[regexp {^(\\\S+ |[A-Za-z_][\w$]*)(?:\[(\d+)(?::(\d+))?\])?$} $token -> name high low]} {
      set name [string trim $name]
      if {$high eq "" && [dict exists $bus_range $name]} {
        lassign [dict get $bus_range $name] high low
      }
      if {$high eq "" && [string index $name 0] eq "\\"} {
        lappend bits "$name "
      } elseif {$high eq ""} {
        lappend bits $name
      } elseif {$low eq ""} {
        lappend bits [bit_name $name $high]
      } else {
        set step [expr {$high >= $low ? -1 : 1}]
        for {set index $high} {$index != $low + $step} {incr index $step} {
          lappend bits [bit_name $name $index]
        }
      }
      continue
    }
    error "cannot read connection $token"
  }
  return $bits
}

# Aliases from assign statements
set alias [dict create]
proc find_alias {bit} {
  upvar #0 alias alias
  while {[dict exists $alias $bit]} {
    set bit [dict get $alias $bit]
  }
  return $bit
}
foreach statement $statements {
  if {![regexp {^\s*assign\s+(.*?)\s+=\s+(.*?)\s*$} $statement -> left right]} {
    continue
  }
  foreach target [expand_bits $left] source [expand_bits $right] {
    set target [find_alias $target]
    set source [find_alias $source]
    if {$target ne $source} {
      dict set alias $target $source
    }
  }
}

set cell_master [dict create]
set cell_pins [dict create]
set net_driver [dict create]
set net_loads [dict create]
foreach statement $statements {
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
    set bits [expand_bits $connection]
    set width [llength $bits]
    set index [expr {$width - 1}]
    foreach bit $bits {
      set pin_name [expr {$width > 1 || [$db_master findMTerm $pin] eq "NULL" ? "$pin\[$index\]" : $pin}]
      incr index -1
      set bit [find_alias $bit]
      dict set cell_pins $name $pin_name $bit
      set mterm [$db_master findMTerm $pin_name]
      if {$mterm eq "NULL"} {
        error "no pin $pin_name on $master"
      }
      if {[$mterm getIoType] eq "OUTPUT"} {
        dict set net_driver $bit [list $name $pin_name]
      } else {
        dict lappend net_loads $bit [list $name $pin_name]
      }
    }
  }
}
puts "New netlist: [dict size $cell_master] cells"

# Registers of the new netlist in the database
# Registers are found by name. Where the patch changes the wire that Yosys names a flop after, the
# revision gives the pair, new name first.
set renamed [dict create]
foreach pair [regexp -all -inline {\S+} $::env(ECO_RENAMED)] {
  lassign [split $pair =] new old
  dict set renamed $new $old
}
set db_register [dict create]
foreach inst [$block getInsts] {
  if {[is_register [[$inst getMaster] getName]]} {
    dict set db_register [register_name [$inst getName]] $inst
  }
}

# The lists are split on white space, not read as Tcl lists, so that their backslashes stay.
set changed_patterns [regexp -all -inline {\S+} $::env(ECO_CHANGED)]
set new_register_patterns [regexp -all -inline {\S+} $::env(ECO_NEW_REGISTERS)]
proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[regexp "^($pattern)\$" $name]} {
      return 1
    }
  }
  return 0
}

set db_inst [dict create]
set new_flops {}
set missing {}
dict for {name master} $cell_master {
  if {[is_register $master]} {
    set key [register_name $name]
    if {[dict exists $renamed $key]} {
      set key [dict get $renamed $key]
    }
    if {[dict exists $db_register $key]} {
      dict set db_inst $name [dict get $db_register $key]
    } elseif {[matches_any [register_name $name] $new_register_patterns]} {
      lappend new_flops $name
    } else {
      lappend missing [register_name $name]
    }
  } elseif {[[[ord::get_db] findMaster $master] isBlock]} {
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL"} {
      error "macro $name is not in the database"
    }
    dict set db_inst $name $inst
  }
}
if {[llength $missing] > 0} {
  set unused {}
  set used [dict create]
  dict for {name inst} $db_inst {
    dict set used [$inst getName] 1
  }
  dict for {key inst} $db_register {
    if {![dict exists $used [$inst getName]]} {
      lappend unused $key
    }
  }
  error "registers of the new netlist not in the database: $missing; database registers left over: $unused"
}
puts "Registers and macros matched: [dict size $db_inst], new registers: [llength $new_flops]"

# Net classes in the database
# Two nets that differ only by buffers carry the same function, so a net's class is the net ahead of
# its buffers. Tie nets are the two constants.
set db_class [dict create]
proc db_net_class {net} {
  upvar #0 db_class db_class
  set name [$net getName]
  if {[dict exists $db_class $name]} {
    return [dict get $db_class $name]
  }
  set class $name
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[[$iterm getInst] getMaster] getName]
    if {[is_buffer $master]} {
      set class [db_net_class [[[$iterm getInst] findITerm A] getNet]]
    } elseif {[string match TIEHI* $master]} {
      set class CONST1
    } elseif {[string match TIELO* $master]} {
      set class CONST0
    }
  }
  dict set db_class $name $class
  return $class
}

# Every gate of the database by function and input classes
set gate_table [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [is_register $master] || [is_buffer $master] || [is_physical $master] || [string match TIE* $master]} {
    continue
  }
  set inputs [dict create]
  set outputs [dict create]
  set complete 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {$net eq "NULL"} {
      set complete 0
      break
    }
    if {[$iterm isOutputSignal]} {
      dict set outputs [[$iterm getMTerm] getName] [$net getName]
    } else {
      dict set inputs [[$iterm getMTerm] getName] [db_net_class $net]
    }
  }
  if {$complete} {
    set key [gate_key [cell_function $master] $inputs]
    if {![dict exists $gate_table $key]} {
      dict set gate_table $key $outputs
    }
  }
}
puts "Database gates by function: [dict size $gate_table]"

# Net classes in the new netlist
# A net of the new netlist belongs to a database class when its driver is a matched register, macro or
# port, or a gate of the same function whose inputs are in the same classes, so equal classes are proved
# equal functions. A net outside every class is new logic.
set new_class [dict create]
set assumed_class [dict create]
proc net_class {bit} {
  upvar #0 new_class new_class assumed_class assumed_class net_driver net_driver cell_master cell_master cell_pins cell_pins \
    db_inst db_inst gate_table gate_table block block
  if {[dict exists $new_class $bit]} {
    return [dict get $new_class $bit]
  }
  set class ""
  if {$bit in {CONST0 CONST1}} {
    set class $bit
  } elseif {[dict exists $assumed_class $bit]} {
    set class [dict get $assumed_class $bit]
  } elseif {![dict exists $net_driver $bit]} {
    set bterm [$block findBTerm $bit]
    if {$bterm ne "NULL" && [$bterm getIoType] eq "INPUT"} {
      set class [db_net_class [$bterm getNet]]
    }
  } else {
    lassign [dict get $net_driver $bit] name pin
    set master [dict get $cell_master $name]
    if {[dict exists $db_inst $name]} {
      set class [db_net_class [[[dict get $db_inst $name] findITerm $pin] getNet]]
    } elseif {[is_register $master]} {
      set class ""
    } elseif {[string match TIEHI* $master]} {
      set class CONST1
    } elseif {[string match TIELO* $master]} {
      set class CONST0
    } elseif {[is_buffer $master]} {
      set class [net_class [dict get $cell_pins $name A]]
    } else {
      set inputs [dict create]
      set known 1
      dict for {input token} [dict get $cell_pins $name] {
        if {$input eq $pin || [[[[ord::get_db] findMaster $master] findMTerm $input] getIoType] eq "OUTPUT"} {
          continue
        }
        set input_class [net_class $token]
        if {$input_class eq ""} {
          set known 0
          break
        }
        dict set inputs $input $input_class
      }
      set key [gate_key [cell_function $master] $inputs]
      if {$known && [dict exists $gate_table $key]} {
        set class [db_net_class [$block findNet [dict get [dict get $gate_table $key] $pin]]]
      }
    }
  }
  dict set new_class $bit $class
  return $class
}
interp recursionlimit {} 20000

# Changed inputs
# Every data input of a register or macro is compared by class. Only the registers and macros that the
# revision names are patched. Any other input that the classes cannot prove is counted and left to the
# equivalence check of the revision.
set patched_pins {}
set unproved {}
dict for {name master} $cell_master {
  if {![dict exists $db_inst $name]} {
    continue
  }
  set declared [matches_any [register_name $name] $changed_patterns]
  dict for {pin bit} [dict get $cell_pins $name] {
    set mterm [[[ord::get_db] findMaster $master] findMTerm $pin]
    if {[$mterm getIoType] eq "OUTPUT" || [is_clock_pin $pin]} {
      continue
    }
    set class [net_class $bit]
    set net [[[dict get $db_inst $name] findITerm $pin] getNet]
    set same [expr {$class ne "" && $net ne "NULL" && $class eq [db_net_class $net]}]
    if {$same} {
      continue
    }
    if {$declared} {
      lappend patched_pins [list $name $pin $bit]
    } else {
      lappend unproved [list $bit [db_net_class $net]]
    }
  }
}
set patched_registers [dict create]
foreach entry $patched_pins {
  dict set patched_registers [register_name [lindex $entry 0]] 1
}
foreach name $new_flops {
  dict set patched_registers [register_name $name] 1
}
foreach pattern [concat $changed_patterns $new_register_patterns] {
  set found 0
  foreach name [dict keys $patched_registers] {
    incr found [matches_any $name [list $pattern]]
  }
  if {$found == 0} {
    error "$pattern is named as changed, but no input of it differs from the database"
  }
}
puts "Changed inputs: [llength $patched_pins], other inputs not proved by structure: [llength $unproved]"

# An input of an unchanged register or macro is taken as its database net, as the equivalence check
# requires, so the copy also stops there.
foreach pair $unproved {
  dict set assumed_class {*}$pair
}
set new_class [dict create]

# Copy of the changed logic
set added {}
set touched_nets {}
set new_net [dict create]
set copied [dict create]
set count 0

proc class_net {class} {
  upvar #0 block block eco eco count count added added
  if {$class in {CONST0 CONST1}} {
    set pin [expr {$class eq "CONST1" ? "H" : "L"}]
    set master [expr {$class eq "CONST1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq $master} {
        return [[$inst findITerm $pin] getNet]
      }
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${eco}_cell_[incr count]]
    set net [odb::dbNet_create $block ${eco}_net_[incr count]]
    [$inst findITerm $pin] connect $net
    lappend added $inst
    return $net
  }
  set net [$block findNet $class]
  if {$net eq "NULL"} {
    error "class net $class is not in the database"
  }
  return $net
}

proc patch_net {bit} {
  upvar #0 block block eco eco count count added added touched_nets touched_nets new_net new_net \
    copied copied net_driver net_driver cell_master cell_master cell_pins cell_pins
  if {[dict exists $new_net $bit]} {
    return [dict get $new_net $bit]
  }
  set class [net_class $bit]
  if {$class ne ""} {
    set net [class_net $class]
    lappend touched_nets [$net getName]
    return $net
  }
  if {![dict exists $net_driver $bit]} {
    error "net $bit of the new netlist has no driver and is not an input port"
  }
  lassign [dict get $net_driver $bit] name pin
  # Buffers of the new netlist are left out, and repair buffers the patch for its real wires.
  if {[is_buffer [dict get $cell_master $name]]} {
    set net [patch_net [dict get $cell_pins $name A]]
    dict set new_net $bit $net
    return $net
  }
  set master [[ord::get_db] findMaster [dict get $cell_master $name]]
  set inst [odb::dbInst_create $block $master ${eco}_cell_[incr count]]
  lappend added $inst
  dict set copied $name $inst
  dict for {cell_pin token} [dict get $cell_pins $name] {
    if {[[$master findMTerm $cell_pin] getIoType] eq "OUTPUT"} {
      set net [odb::dbNet_create $block ${eco}_net_[incr count]]
      dict set new_net $token $net
      [$inst findITerm $cell_pin] connect $net
      lappend touched_nets [$net getName]
    }
  }
  dict for {cell_pin token} [dict get $cell_pins $name] {
    if {[[$master findMTerm $cell_pin] getIoType] ne "OUTPUT"} {
      [$inst findITerm $cell_pin] connect [patch_net $token]
    }
  }
  return [dict get $new_net $bit]
}

# New flops
# Each takes the scan master of its size, so that it joins a chain like every other register. Its
# output net exists before any cone is copied, because the cones can read it.
set new_flop_insts {}
foreach name $new_flops {
  set master [dict get $cell_master $name]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    error "new register $name is a $master, which has no scan twin"
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour] [db_name $name]]
  lappend added $inst
  lappend new_flop_insts [list $inst $name]
  set net [odb::dbNet_create $block [db_name $name]_QN]
  [$inst findITerm QN] connect $net
  dict set new_net [dict get $cell_pins $name QN] $net
  lappend touched_nets [$net getName]
}
foreach pair $new_flop_insts {
  lassign $pair inst name
  [$inst findITerm D] connect [patch_net [dict get $cell_pins $name D]]
}

# Changed inputs take their new nets
set old_nets {}
foreach entry $patched_pins {
  lassign $entry name pin bit
  set iterm [[dict get $db_inst $name] findITerm $pin]
  set old_net [$iterm getNet]
  if {$old_net ne "NULL"} {
    lappend old_nets $old_net
    lappend touched_nets [$old_net getName]
  }
  $iterm disconnect
  set net [patch_net $bit]
  $iterm connect $net
  lappend touched_nets [$net getName]
}
set cone_cells [dict size $copied]
puts "Cone cells copied: $cone_cells"

# Dead logic
# The worklist holds names, because a destroyed object must not be touched again.
set removed 0
set removed_names {}
set work {}
# Nets are sorted by name: a list of database objects sorts by address, which changes from run to run.
foreach name [lsort -unique [lmap net $old_nets {$net getName}]] {
  foreach iterm [[$block findNet $name] getITerms] {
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
  lappend removed_names [$inst getName]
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
puts "Cells added: [llength $added], removed: $removed"

# Start places
# A new cell starts at the mean place of the placed cells on its nets and then is legalized. Cells
# that see only other new cells take a second pass, once their neighbours have places.
for {set pass 0} {$pass < 4} {incr pass} {
  foreach inst $added {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set number 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [$neighbour getPlacementStatus] in {PLACED LOCKED FIRM}} {
          lassign [$neighbour getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr number
        }
      }
      foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {$found} {
          incr sum_x $x
          incr sum_y $y
          incr number
        }
      }
    }
    if {$number > 0} {
      $inst setLocation [expr {$sum_x / $number}] [expr {$sum_y / $number}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $added {
  if {[$inst getPlacementStatus] ne "PLACED"} {
    error "new cell [$inst getName] has no placed neighbour"
  }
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
    if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]] || [$other findITerm CLK] eq "NULL"} {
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

  # The scan enable comes from the neighbour's leaf of the buffered enable tree. On the port net
  # itself, the new flop of eco2 missed hold by 66.8 ps in shift mode.
  [$inst findITerm SE] connect [[$nearest findITerm SE] getNet]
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
  lappend touched_nets [[[$inst findITerm CLK] getNet] getName] [[[$inst findITerm SE] getNet] getName] [$chain_net getName]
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

# Repair of the patch
# The copied gates keep the sizes that synthesis chose for short wires. Repair may size and buffer
# them and resize the old cells on their nets, while every other cell and net is marked do-not-touch
# so that the rest of the database stays as it was.
set free [dict create]
foreach inst $added {
  dict set free [$inst getName] 1
}
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    dict set free [[$iterm getInst] getName] 1
  }
}
foreach inst [$block getInsts] {
  if {![dict exists $free [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set free_nets [dict create]
foreach name $touched_nets {
  dict set free_nets $name 1
}
foreach net [$block getNets] {
  if {![dict exists $free_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
    $net setDoNotTouch 1
  }
}
# The new nets have no global route yet, so repair works on the placement estimate in both cases.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
if {$route} {
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_utilization $::env(MAX_UTILIZATION)
}
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Cells that repair added or resized are legalized with the rest locked, and their nets are rerouted.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_master $name]} {
    if {$inst ni $added} {
      lappend added $inst
    }
  } elseif {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
    incr resized
  } elseif {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_place $name] || [dict get $start_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]
      || [dict get $start_master $name] ne [[$inst getMaster] getName]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
        lappend touched_nets [[$iterm getNet] getName]
      }
    }
  }
}

# Wires off the changed nets, which take their guides from a global route of the whole block
if {$route} {
  set guides [saved_guides]
  global_route -congestion_iterations 50 -congestion_report_file $reports/${eco}_congestion.rpt
  set unrouted_names [changed_nets $snapshot]
  set unrouted [unroute_changed $unrouted_names $guides]
  write_net_list $unrouted_names $::env(STAGE_DIR)/unrouted_nets.txt
}

# Patch summary
# Moved cells are counted against the start database by name and place. The route stage adds the
# router's markers and the fill.
set moved_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![is_physical [[$inst getMaster] getName]] && [dict exists $start_place $name]
      && [dict get $start_place $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    if {[$inst isBlock]} {
      error "macro $name moved"
    }
    lappend moved_names $name
  }
}
set moved [llength $moved_names]
set summary [open $reports/${eco}_patch.txt w]
puts $summary "changed_inputs [llength $patched_pins]"
puts $summary "unproved_inputs_left [llength $unproved]"
puts $summary "new_registers [llength $new_flops]"
puts $summary "cone_cells $cone_cells"
puts $summary "cells_added [llength $added]"
puts $summary "cells_removed $removed"
puts $summary "cells_moved $moved"
puts $summary "cells_resized $resized"
puts $summary "fill_cells_before $fill_before"
puts $summary "nets_touched [llength [lsort -unique $touched_nets]]"
if {$route} {
  puts $summary "nets_changed [llength $unrouted_names]"
  puts $summary "nets_unrouted $unrouted"
}
foreach entry $patched_pins {
  puts $summary "input [[dict get $db_inst [lindex $entry 0]] getName]/[lindex $entry 1]"
}
foreach inst $added {
  puts $summary "added [$inst getName] [[$inst getMaster] getName]"
}
close $summary

# Start cells that the patch removes or moves, and new clock sinks, for sign-off's frozen check
set frozen [open $::env(STAGE_DIR)/frozen.toml w]
puts $frozen "# Written by flow/eco.tcl for $eco"
puts $frozen {[frozen]}
puts $frozen "except = \[[join [lmap name [concat [lsort $removed_names] [lsort $moved_names] [lmap flop $new_flops {string cat [db_name $flop] *}]] {format {'%s'} $name}] {, }]\]"
close $frozen

if {$route} {
  set fill [open $::env(STAGE_DIR)/fill_start.txt w]
  dict for {name place} $start_place {
    if {[regexp {^(FILLER|DECAP)} [dict get $start_master $name]]} {
      puts $fill [list $name {*}$place]
    }
  }
  close $fill
  write_db $::env(STAGE_DIR)/eco_guides.odb
} else {
  estimate_parasitics -placement
  write_stage_reports ${eco}_place
  write_db $::env(STAGE_DIR)/rob.odb
}
