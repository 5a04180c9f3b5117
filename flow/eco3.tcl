# rob_eco3: CTRL.HOLEFILL_EN wired from spare cells into rob_eco2's database
# Only connections change. Every cell keeps its master, place and name, fill included, and the wires
# of the changed nets are taken off for flow/metal_route.tcl.
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl

set reports $::env(REPORT_DIR)
set stage $::env(STAGE_DIR)

# Fixed seed, so that the net search repeats exactly
expr {srand(1)}

# Cell kinds
proc is_register {master} {
  regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL|ICG)} [$master getName]
}

proc is_source_cell {master} {
  expr {[$master isBlock] || [is_register $master]}
}

proc is_repeater {master} {
  regexp {^(BUF|INV|HB[0-9])} [$master getName]
}

# Registers by their RTL name: the instance name up to the dollar sign that Yosys adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_register [$inst getMaster]] && ![string match spare_* [$inst getName]]} {
    set name [string map {\\\[ \[ \\\] \]} [lindex [split [$inst getName] "\$"] 0]]
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "no register $name in the database"
  }
  dict get $::registers $name
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] drives no net"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Logic values
# A net is evaluated from the Liberty function of its driver, down to register outputs, macro outputs
# and ports, which take random values. One run is one assignment, and a net's signature is its value
# over 256 runs. Forced values hold a source at a constant.
set functions [dict create]
proc function_expr {master pin} {
  set key [$master getName]/$pin
  if {![dict exists $::functions $key]} {
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if {$cell eq ""} {
      error "no Liberty cell [$master getName]"
    }
    set text [[$cell find_liberty_port $pin] function]
    if {$text eq ""} {
      error "no function for $key"
    }
    regsub -all {[A-Za-z_][A-Za-z0-9_]*} $text {$v(&)} text
    dict set ::functions $key [string map {* && + ||} $text]
  }
  dict get $::functions $key
}

proc net_value {net} {
  set name [$net getName]
  if {[info exists ::value($name)]} {
    return $::value($name)
  }
  set iterm [driver $net]
  if {$iterm eq "" || [is_source_cell [[$iterm getInst] getMaster]]} {
    set result [expr {[info exists ::forced($name)] ? $::forced($name) : int(rand() * 2)}]
  } else {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input isInputSignal]} {
        set v([[$input getMTerm] getName]) [net_value [$input getNet]]
      }
    }
    set result [expr [function_expr [$inst getMaster] [[$iterm getMTerm] getName]]]
  }
  set ::value($name) $result
  return $result
}

# Value of a register as the RTL sees it: every flop is a DFFHQN or SDFH, which give only QN
proc register_value {name} {
  expr {![net_value [output_net [register $name]]]}
}

proc force_register {name value} {
  set ::forced([[output_net [register $name]] getName]) [expr {!$value}]
}

# Signatures of candidate nets and of an expected function over the same runs
# A biased register takes its given value in seven runs of eight, so that a decode of many bits is hit
# in some runs and missed by one bit in others.
proc signatures {nets expected {bias {}}} {
  set result [dict create]
  foreach net $nets {
    dict set result [$net getName] ""
  }
  set want ""
  for {set run 0} {$run < 256} {incr run} {
    array unset ::value
    set fixed [array get ::forced]
    dict for {name target} $bias {
      force_register $name [expr {rand() < 0.875 ? $target : !$target}]
    }
    foreach net $nets {
      dict append result [$net getName] [net_value $net]
    }
    append want [uplevel #0 $expected]
    array unset ::forced
    array set ::forced $fixed
  }
  list $result $want
}

proc address_bias {prefix value} {
  set bias [dict create]
  for {set bit 0} {$bit < 12} {incr bit} {
    dict set bias "$prefix\[$bit\]" [expr {($value >> $bit) & 1}]
  }
  return $bias
}

# Nets of the fan-in cone of a pin, nearest first, down to the sources
proc cone_nets {iterm} {
  set nets {}
  set seen [dict create]
  set queue [list [$iterm getNet]]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lappend nets $net
    set from [driver $net]
    if {$from eq "" || [is_source_cell [[$from getInst] getMaster]]} {
      continue
    }
    foreach input [[$from getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
  return $nets
}

# Sources of a net's cone
proc cone_sources {net} {
  set sources {}
  foreach cone_net [cone_nets [lindex [$net getITerms] 0]] {
    set from [driver $cone_net]
    if {$from eq "" || [is_source_cell [[$from getInst] getMaster]]} {
      lappend sources [$cone_net getName]
    }
  }
  return $sources
}

# First net of a cone whose signature is the expected function
proc find_net {what iterm expected bias} {
  lassign [signatures [cone_nets $iterm] $expected $bias] found want
  if {[string first 1 $want] < 0 || [string first 0 $want] < 0} {
    error "the runs for $what never change its value"
  }
  dict for {name signature} $found {
    if {$signature eq $want} {
      puts "Found $what: $name"
      return [$::block findNet $name]
    }
  }
  error "no net for $what in the cone of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The same for a net of either polarity, returned with 1 where it is the complement
proc find_polar {what iterm expected bias} {
  lassign [signatures [cone_nets $iterm] $expected $bias] found want
  set complement [string map {0 1 1 0} $want]
  if {[string first 1 $want] < 0 || [string first 0 $want] < 0} {
    error "the runs for $what never change its value"
  }
  dict for {name signature} $found {
    if {$signature eq $want || $signature eq $complement} {
      puts "Found $what: $name[expr {$signature eq $want ? "" : ", inverted"}]"
      return [list [$::block findNet $name] [expr {$signature ne $want}]]
    }
  }
  error "no net for $what in the cone of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Existing nets
# The byte 0 write enable and the CTRL write select are in the cone of cfg_enable, and the read select
# of CTRL in the cone of read data bit 0, where cfg_enable is read. Synthesis folds the CTRL select into
# the gate that loads cfg_enable, so the two are found apart and joined by spares below.
proc address_is {prefix value} {
  set result 1
  for {set bit 0} {$bit < 12} {incr bit} {
    set result [expr {$result && [register_value "$prefix\[$bit\]"] == (($value >> $bit) & 1)}]
  }
  return $result
}
set reg_ctrl 0x000
set reg_init_cmd 0x00C

# A flow-init write that meets the end of the previous command is held, which the byte enable includes.
set write_bias [dict merge [address_bias u_csr.write_address $reg_ctrl] \
  [dict create u_csr.awready_q 0 u_csr.wready_q 0 u_csr.bvalid_q 0 "u_csr.write_strobe\[0\]" 1]]
set write_byte [find_net "byte 0 write enable" [[register u_csr.cfg_enable] findITerm D] {
  expr {![register_value u_csr.awready_q] && ![register_value u_csr.wready_q] && ![register_value u_csr.bvalid_q]
    && [register_value "u_csr.write_strobe\[0\]"]
    && !([address_is u_csr.write_address $reg_init_cmd] && [register_value u_stat.init_ack]
         && [register_value u_rst_sync.sync_reset_n])}
} $write_bias]
set write_ctrl [find_net "CTRL write select" [[register u_csr.cfg_enable] findITerm D] {
  address_is u_csr.write_address $reg_ctrl
} [address_bias u_csr.write_address $reg_ctrl]]
set read_ctrl [find_net "CTRL read select" [[register "u_csr.axil_rdata\[0\]"] findITerm D] {
  address_is u_csr.read_address $reg_ctrl
} [address_bias u_csr.read_address $reg_ctrl]]

# Read enable of the read data flops, in either polarity
set read_data [register "u_csr.axil_rdata\[1\]"]
lassign [find_polar "read enable" [$read_data findITerm D] {
  expr {![register_value u_csr.arready_q] && ![register_value u_csr.rvalid_q]}
} [dict create u_csr.arready_q 0 u_csr.rvalid_q 0]] read_enable read_enable_inverted

# Write data bit 1, straight from its flop
set write_data_n [output_net [register "u_csr.write_data\[1\]"]]

# Hole-fill event and the loads that take its ACK
# The flop's output tree of buffers and inverters is walked down to the first pin whose whole fan-out
# takes the ACK (count restart, credit, ACK request), or takes only COUNT_HOLEFILL. That pin moves to
# the gated event of its polarity. A pin that feeds both, or that also carries the scan chain to the next
# flop's SI, is followed into its own output net, so that the chain keeps its path (R27 moved a buffer
# that fed both an ACK load and the next scan input, and the chain then passed through the gate).
set holefill [lindex [lmap name [dict keys $registers] {
  expr {[regexp {^u_trk\.(upd|ev)_holefill$} $name] ? [dict get $registers $name] : [continue]}
}] 0]
if {$holefill eq ""} {
  error "no hole-fill flop in u_trk"
}
puts "Hole-fill flop: [$holefill getName]"

# Scan and clock pins of a flop carry no function
proc is_test_pin {iterm} {
  expr {[[$iterm getMTerm] getName] in {SI SE CLK}}
}

# What a net reaches: {COUNT_HOLEFILL, any other function load, a scan input}
proc reaches {net} {
  set name [$net getName]
  if {[dict exists $::reach $name]} {
    return [dict get $::reach $name]
  }
  dict set ::reach $name {0 0 0}
  set counter 0
  set other [expr {[llength [$net getBTerms]] > 0}]
  set scan 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![$iterm isInputSignal]} {
      continue
    }
    if {[is_test_pin $iterm]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set scan 1
      }
      continue
    }
    set inst [$iterm getInst]
    if {[is_source_cell [$inst getMaster]]} {
      if {[string match u_stat.count_holefill* [$inst getName]]} {
        set counter 1
      } else {
        set other 1
      }
      continue
    }
    lassign [reaches [output_net $inst]] inst_counter inst_other inst_scan
    set counter [expr {$counter || $inst_counter}]
    set other [expr {$other || $inst_other}]
    set scan [expr {$scan || $inst_scan}]
  }
  dict set ::reach $name [list $counter $other $scan]
  return [list $counter $other $scan]
}
set reach [dict create]

# A buffer whose net feeds ACK loads and, on that net itself, the next flop's SI takes the gated flag
# at its input instead, and the SI moves to the buffer's input net, which keeps the raw flag. The
# buffer's net then only loses its branch to the SI, and its other wires stay. In R28 the ACK load
# eco1_cell_41/A2 sat 31 um from such a buffer, on a net that eco2 had routed on M6, and moving the
# load took that M6 wire off.
proc scan_only_here {net} {
  set found 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set found 1
    } elseif {![is_test_pin $iterm] && ![is_source_cell [[$iterm getInst] getMaster]]} {
      lassign [reaches [output_net [$iterm getInst]]] counter other scan
      if {$counter || $scan} {
        return 0
      }
    }
  }
  return $found
}

set ack_loads {}
set split_buffers {}
set queue [list [list [output_net $holefill] 0]]
while {[llength $queue] > 0} {
  lassign [lindex $queue 0] net true_polarity
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [is_test_pin $iterm]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_source_cell [$inst getMaster]]} {
      if {![string match u_stat.count_holefill* [$inst getName]]} {
        lappend ack_loads [list $iterm $true_polarity]
      }
      continue
    }
    lassign [reaches [output_net $inst]] counter other scan
    if {$other && !$counter && !$scan} {
      lappend ack_loads [list $iterm $true_polarity]
    } elseif {$other && !$counter && [regexp {^(BUF|HB[0-9])} [[$inst getMaster] getName]] \
        && [scan_only_here [output_net $inst]]} {
      lappend ack_loads [list $iterm $true_polarity]
      lappend split_buffers [list $inst $net]
    } elseif {$other} {
      if {![is_repeater [$inst getMaster]]} {
        error "[$inst getName] takes the hole-fill flag into the ACK and into COUNT_HOLEFILL or a scan input"
      }
      lappend queue [list [output_net $inst] [expr {$true_polarity ^ [string match INV* [[$inst getMaster] getName]]}]]
    }
  }
}
# The flop gives QN, so a pin on its net sees the inverted flag.
set ack_true {}
set ack_inverted {}
foreach entry $ack_loads {
  lassign $entry iterm true_polarity
  if {$true_polarity} {
    lappend ack_true $iterm
  } else {
    lappend ack_inverted $iterm
  }
}
puts "ACK loads of the hole-fill flag: [llength $ack_true] true, [llength $ack_inverted] inverted"
foreach iterm [concat $ack_true $ack_inverted] {
  puts "  [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [[$iterm getNet] getName]"
}
if {[llength $ack_true] + [llength $ack_inverted] == 0} {
  error "the hole-fill flag has no ACK load"
}

# Layers of a net's wire, and whether it stays below the held layers
set top_level [[[[ord::get_db] getTech] findLayer $::env(METAL_TOP_LAYER)] getRoutingLevel]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
proc wire_layers {net} {
  set result [dict create]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  while {[$paths getNextPath $::path]} {
    while {[$paths getNextShape $::path_shape]} {
      set shape [$::path_shape cget -shape]
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        foreach box [$via getBoxes] {
          dict set result [$box getTechLayer] 1
        }
      } else {
        dict set result [$shape getTechLayer] 1
      }
    }
  }
  dict keys $result
}

proc below_top {net} {
  foreach layer [wire_layers $net] {
    if {[$layer getRoutingLevel] > $::top_level} {
      return 0
    }
  }
  return 1
}

# Spare cells
# A spare is free while every input is on its cluster's tie net and its output is open. Each use takes
# the nearest free spare of the given masters to a point, in the order the masters are listed.
set spares [dict create]
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tie [$inst getName]]} {
    dict set spares [$inst getName] $inst
  }
}
puts "Spare cells: [dict size $spares]"

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {[[$iterm getMTerm] getName] ne "QN" && $net ne "NULL"} {
        return 0
      }
    } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SI SE}} {
      if {$net eq "NULL" || ![string match spare_*_tie_lo [$net getName]]} {
        return 0
      }
    }
  }
  return 1
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock port behind a clock net, through the tree's buffers and gates
proc clock_root {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  set iterm [driver $net]
  if {$iterm ne ""} {
    foreach pin {A CLK} {
      set input [[$iterm getInst] findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        return [clock_root [$input getNet]]
      }
    }
  }
  error "no clock port behind net [$net getName]"
}

proc take_spare {masters point {clock ""}} {
  lassign $point x y
  foreach master $masters {
    set best ""
    set best_distance 1e18
    dict for {name inst} $::spares {
      if {[[$inst getMaster] getName] ne $master || ![is_free $inst]} {
        continue
      }
      if {$clock ne "" && [clock_root [[$inst findITerm CLK] getNet]] ne $clock} {
        continue
      }
      lassign [centre $inst] spare_x spare_y
      set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
      if {$distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      dict unset ::spares [$best getName]
      lappend ::taken $best
      return $best
    }
  }
  error "no free spare of $masters"
}
set taken {}

proc mean_point {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign [centre [expr {[string match *dbITerm* $item] ? [$item getInst] : $item}]] x y
    incr sum_x $x
    incr sum_y $y
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# Connections
# Every pin that moves and every net that gains or loses a pin is listed, since each such net is routed
# again, and the new nets start without wires.
set changed [dict create]
proc mark {net} {
  if {$net ne "NULL"} {
    dict set ::changed [$net getName] 1
  }
}

proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  mark $net
  return $net
}

# The spares and their tie nets are do-not-touch, which odb enforces on every connection. The flag is
# lifted for the move and put back.
proc move {iterm net} {
  set inst [$iterm getInst]
  set old [$iterm getNet]
  set flags [list [$inst isDoNotTouch] [expr {$old ne "NULL" && [$old isDoNotTouch]}] [$net isDoNotTouch]]
  mark $old
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  lassign $flags inst_flag old_flag net_flag
  $inst setDoNotTouch $inst_flag
  $net setDoNotTouch $net_flag
  if {$old ne "NULL"} {
    $old setDoNotTouch $old_flag
  }
  mark $net
  puts "  [$inst getName]/[[$iterm getMTerm] getName] -> [$net getName]"
}

# The register domain part sits by the read data flop and the write enable.
set csr_point [mean_point [list $read_data [driver $write_byte] [driver $write_ctrl] [driver $read_ctrl]]]

# CTRL byte 0 write enable
set write_enable_n [new_net eco3_write_enable_n]
set write_enable [new_net eco3_write_enable]
set gate [take_spare {NAND2x1_ASAP7_75t_L NAND2xp33_ASAP7_75t_L} $csr_point]
move [$gate findITerm A] $write_byte
move [$gate findITerm B] $write_ctrl
move [$gate findITerm Y] $write_enable_n
set gate [take_spare {INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_L} $csr_point]
move [$gate findITerm A] $write_enable_n
move [$gate findITerm Y] $write_enable

# HOLEFILL_EN flop on reg_clk, in the register block. It keeps its scan chain (SI, QN, SE) and clock
# leaf, and its D leaves the tie. Like every other flop it stores the value and gives QN, so its output
# is the inverted bit. The tracker takes the bit through a clk flop of its own (below): a reg_clk flop
# at the tracker launched 76 ps after clk there and missed setup into the hole-fill trigger by 90.7 ps
# (R28), as one in the register block had by 36.9 ps (R27).
set reg_clock [clock_root [[$read_data findITerm CLK] getNet]]
set flop [take_spare {SDFHx1_ASAP7_75t_R} $csr_point $reg_clock]
set enable_n [[$flop findITerm QN] getNet]
if {$enable_n eq "NULL"} {
  error "spare flop [$flop getName] has no scan net on QN"
}

# The flop's output net keeps its name. Sign-off's rtl check reads a net named after the register as the
# register's true value, and QN carries the inverted bit: named u_csr.cfg_holefill_en, it failed the bit and
# the 15 registers in its fan-out (R27). Unnamed, the flop is paired with the RTL register by its function,
# and both rtl and equiv pass on the R27 edit (checked with sign-off's --only on a copy of the database).
puts "HOLEFILL_EN flop [$flop getName], its QN net [$enable_n getName]"
mark $enable_n

# Resets: the nearest net of a reset synchronizer's buffer tree that has no wire on the held layers, in
# the polarity asked for, inverted by a spare where only the other polarity is near. The synchronizer's
# flop stores the active-low reset, so its QN net is high in reset.
proc reset_net {sync_register point active_high name} {
  set reset_nets {}
  set queue [list [list [output_net [register $sync_register]] 1]]
  while {[llength $queue] > 0} {
    lassign [lindex $queue 0] net net_high
    set queue [lrange $queue 1 end]
    if {[below_top $net]} {
      lappend reset_nets [list $net $net_high]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [is_repeater [$inst getMaster]] && ![string match spare_* [$inst getName]]} {
        lappend queue [list [output_net $inst] [expr {$net_high ^ [string match INV* [[$inst getMaster] getName]]}]]
      }
    }
  }
  set found ""
  set best_distance 1e18
  lassign $point point_x point_y
  foreach entry $reset_nets {
    lassign $entry net net_high
    lassign [centre [[driver $net] getInst]] x y
    # An inverted copy costs a spare gate, taken as 5 um of wire.
    set distance [expr {abs($x - $point_x) + abs($y - $point_y) + ($net_high == $active_high ? 0 : 5 * $::dbu)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      lassign $entry found found_high
    }
  }
  if {$found eq ""} {
    error "no net of $sync_register's reset below $::env(METAL_TOP_LAYER)"
  }
  puts "Reset for $name from [$found getName], [expr {$found_high ? "high" : "low"}] in reset"
  if {$found_high != $active_high} {
    set inverted [new_net $name]
    set gate [take_spare {INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_L} [mean_point [list [driver $found] [lindex $point 2]]]]
    move [$gate findITerm A] $found
    move [$gate findITerm Y] $inverted
    set found $inverted
  }
  return $found
}

# Register reset, high in reset, by the flop. The synchronizer's output is low in reset.
set register_reset [reset_net u_reg_rst_sync.sync_reset_n [concat [centre $flop] $flop] 1 eco3_register_reset]

# Next value: reset sets the bit, a CTRL byte 0 write loads write data bit 1, else it holds.
#   hold = !(write_enable & write_data[1] | reset)
#   next = !((write_enable | !bit) & hold)
set write_data [new_net eco3_write_data_1]
set hold [new_net eco3_holefill_en_hold]
set next [new_net eco3_holefill_en_next]
set flop_point [centre $flop]
set gate [take_spare {INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_L} [mean_point [list [driver $write_data_n] $flop]]]
move [$gate findITerm A] $write_data_n
move [$gate findITerm Y] $write_data
set gate [take_spare {AOI21x1_ASAP7_75t_L} $flop_point]
move [$gate findITerm A1] $write_enable
move [$gate findITerm A2] $write_data
move [$gate findITerm B] $register_reset
move [$gate findITerm Y] $hold
set gate [take_spare {OAI21x1_ASAP7_75t_L} $flop_point]
move [$gate findITerm A1] $write_enable
move [$gate findITerm A2] $enable_n
move [$gate findITerm B] $hold
move [$gate findITerm Y] $next
move [$flop findITerm D] $next

# Read of bit 1: while a read of CTRL is performed out of reset, the bit is ORed into the read data
# flop's next value. The old next value is kept whole, so the read multiplexer is not touched.
#   next = old or (select and bit and read enable and not reset)
set read_next_old [[$read_data findITerm D] getNet]
if {!$read_enable_inverted} {
  set read_enable_n [new_net eco3_read_enable_n]
  set gate [take_spare {INVx1_ASAP7_75t_L INVxp33_ASAP7_75t_L} [mean_point [list [driver $read_enable] $read_data]]]
  move [$gate findITerm A] $read_enable
  move [$gate findITerm Y] $read_enable_n
  set read_enable $read_enable_n
}
set read_bit [new_net eco3_read_holefill_en]
set read_next_n [new_net eco3_read_data_1_next_n]
set read_next [new_net eco3_read_data_1_next]
set read_point [centre $read_data]
set gate [take_spare {NOR3x1_ASAP7_75t_L NOR3xp33_ASAP7_75t_L} [mean_point [list $read_data $flop]]]
move [$gate findITerm A] $enable_n
move [$gate findITerm B] $read_enable
move [$gate findITerm C] $register_reset
move [$gate findITerm Y] $read_bit
set gate [take_spare {AOI21x1_ASAP7_75t_L} $read_point]
move [$gate findITerm A1] $read_ctrl
move [$gate findITerm A2] $read_bit
move [$gate findITerm B] $read_next_old
move [$gate findITerm Y] $read_next_n
set gate [take_spare {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L} $read_point]
move [$gate findITerm A] $read_next_n
move [$gate findITerm Y] $read_next
move [$read_data findITerm D] $read_next

# Tracker: the bit in the clk domain, then the ACK loads take the flag gated by it.
# The register block's QN crosses the die through a buffer by its flop, so that the long wire does not
# load the flop's own paths. A clk spare flop by the ACK loads takes the bit, set in the core reset:
#   next = !(enable_n & core_reset_n) = enable | reset
# Its QN is the inverted bit, and the NOR takes it with QN of the hole-fill flop.
set ack [new_net eco3_holefill_ack]
set ack_point [mean_point [concat [list $holefill] $ack_true $ack_inverted]]
set core_clock [clock_root [[$holefill findITerm CLK] getNet]]
set core_flop [take_spare {SDFHx1_ASAP7_75t_R} $ack_point $core_clock]
set core_enable_n [[$core_flop findITerm QN] getNet]
if {$core_enable_n eq "NULL"} {
  error "spare flop [$core_flop getName] has no scan net on QN"
}
puts "HOLEFILL_EN clk flop [$core_flop getName], its QN net [$core_enable_n getName]"
mark $core_enable_n
set core_point [centre $core_flop]
set core_reset_n [reset_net u_rst_sync.sync_reset_n [concat $core_point $core_flop] 0 eco3_core_reset_n]

set enable_far [new_net eco3_holefill_en_n_far]
set buffer [take_spare {BUFx2_ASAP7_75t_L} $flop_point]
move [$buffer findITerm A] $enable_n
move [$buffer findITerm Y] $enable_far
set core_next [new_net eco3_holefill_en_q_next]
set gate [take_spare {NAND2x1_ASAP7_75t_L NAND2xp33_ASAP7_75t_L} $core_point]
move [$gate findITerm A] $enable_far
move [$gate findITerm B] $core_reset_n
move [$gate findITerm Y] $core_next
move [$core_flop findITerm D] $core_next

set gate [take_spare {NOR2x2_ASAP7_75t_L NOR2x1_ASAP7_75t_L} $ack_point]
move [$gate findITerm A] [output_net $holefill]
move [$gate findITerm B] $core_enable_n
move [$gate findITerm Y] $ack
foreach iterm $ack_true {
  move $iterm $ack
}
if {[llength $ack_inverted] > 0} {
  set ack_n [new_net eco3_holefill_ack_n]
  set gate [take_spare {INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L} [mean_point [concat [list $gate] $ack_inverted]]]
  move [$gate findITerm A] $ack
  move [$gate findITerm Y] $ack_n
  foreach iterm $ack_inverted {
    move $iterm $ack_n
  }
}

# Scan inputs of the split buffers' nets move to the buffers' input nets. The buffer's net is trimmed,
# not routed again: flow/trim_wire.py takes the branch to each moved SI off its wire in the DEF.
set trimmed [dict create]
set trim_file [open $stage/trimmed_pins.txt w]
foreach entry $split_buffers {
  lassign $entry inst raw_net
  set net [output_net $inst]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      set box [$iterm getBBox]
      puts $trim_file [list [$net getName] removed [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      move $iterm $raw_net
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    puts $trim_file [list [$net getName] kept [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  if {[llength [$net getBTerms]] > 0} {
    error "split buffer [$inst getName] drives a port"
  }
  dict set trimmed [$net getName] 1
  dict unset changed [$net getName]
}
close $trim_file
set file [open $stage/trimmed_nets.txt w]
puts -nonewline $file [join [lsort [dict keys $trimmed]] \n]
close $file

# Nothing else may differ from the start: every cell keeps its master and place.
foreach net [dict keys $changed] {
  set net [$block findNet $net]
  if {[$net getSigType] in {POWER GROUND CLOCK}} {
    error "the edit reaches [$net getSigType] net [$net getName]"
  }
}

# Wires of the changed nets come off
# They are routed again up to METAL_TOP_LAYER. A changed net may lose an old wire up to
# ECO3_REMOVE_TOP_LAYER, which then changes that layer by removal alone; no net may reach above it.
set remove_level [[[[ord::get_db] getTech] findLayer $::env(ECO3_REMOVE_TOP_LAYER)] getRoutingLevel]
set old_layers [dict create]
set removed_above {}
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  set above {}
  foreach layer [wire_layers $net] {
    dict set old_layers [$layer getName] 1
    if {[$layer getRoutingLevel] > $remove_level} {
      error "changed net $name has a wire on [$layer getName], above $::env(ECO3_REMOVE_TOP_LAYER)"
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend above [$layer getName]
    }
  }
  if {[llength $above] > 0} {
    lappend removed_above "$name [lsort $above]"
    puts "Changed net $name loses its wire on [lsort $above], above $::env(METAL_TOP_LAYER)"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Layers of the removed wires: [lsort [dict keys $old_layers]]"

# Edit summary
set file [open $stage/changed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
set summary [open $reports/eco3_edit.txt w]
puts $summary "spares_taken [llength $taken]"
puts $summary "nets_changed [expr {[dict size $changed] + [dict size $trimmed]}]"
puts $summary "nets_routed [dict size $changed]"
puts $summary "nets_trimmed [dict size $trimmed]"
puts $summary "removed_wire_layers [lsort [dict keys $old_layers]]"
foreach entry $removed_above {
  puts $summary "removed_above_top $entry"
}
foreach inst $taken {
  lassign [$inst getLocation] x y
  puts $summary [format "spare %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach name [lsort [dict keys $changed]] {
  puts $summary "net $name"
}
foreach name [lsort [dict keys $trimmed]] {
  puts $summary "trimmed $name"
}
close $summary
puts "Spares taken: [llength $taken], nets routed again: [dict size $changed], trimmed: [dict size $trimmed]"

write_db $stage/edit.odb
write_def $stage/edit.def
