# Global placement, scan stitching by location, legalization
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)

# Port buffers
remove_buffers
buffer_ports

global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# Spare cells, ahead of the scan chains so that their flops are stitched in
source $::env(FLOW_DIR)/spares.tcl
insert_spares

# Scan flops by clock
# A flop's clock is the port that its CLK net comes from, through any clock gate.
proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "GCLK"} {
      return [clock_port [[[$iterm getInst] findITerm CLK] getNet]]
    }
  }
  error "no clock port behind net [$net getName]"
}
set flops(clk) {}
set flops(reg_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  lassign [$inst getLocation] x y
  lappend flops($port) [list $inst $x $y]
}

# Chain order
# The clk flops are cut into vertical strips of equal count, one a chain. Each chain runs down the west half of its strip and back up the east half, so it starts and ends near the north pins.
proc snake {members} {
  set members [lsort -integer -index 1 $members]
  set half [expr {[llength $members] / 2}]
  set down [lsort -integer -decreasing -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 2 [lrange $members $half end]]
  return [lmap member [concat $down $up] {lindex $member 0}]
}
set clock_chains [expr {$::env(SCAN_CHAINS) - 1}]
set members [lsort -integer -index 1 $flops(clk)]
set count [llength $members]
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  set first [expr {$chain * $count / $clock_chains}]
  set last [expr {($chain + 1) * $count / $clock_chains - 1}]
  set chains($chain) [snake [lrange $members $first $last]]
}
set chains($clock_chains) [snake $flops(reg_clk)]

# Stitching
# Each chain gets its own buffer at both ports. RTL ties every scan_out to one constant net, so each port is moved to a net of its own.
# SDFH has only QN, so the data inverts at every stage of a chain.
set ::buffer_master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
proc port_buffer {name from to port} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::buffer_master $name]
  [$buffer findITerm A] connect $from
  [$buffer findITerm Y] connect $to
  lassign [$port getFirstPinLocation] found x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$::buffer_master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$::buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set previous [odb::dbNet_create $block scan_in_chain_$chain]
  port_buffer scan_in_buffer_$chain [$port getNet] $previous $port
  foreach inst $chains($chain) {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [odb::dbNet_create $block scan_out_chain_$chain]
  $port disconnect
  $port connect $net
  port_buffer scan_out_buffer_$chain $previous $net $port
  puts "Chain $chain: [llength $chains($chain)] flops"
}

# Tie cells and nets left without loads
foreach inst [$block getInsts] {
  if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName] -> kind]} {
    set net [[$inst findITerm [string index $kind 0]] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
}

# Legal placement for the checks
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Unconstrained endpoints, unclocked registers and loops stop the run
if {![check_setup -verbose]} {
  error "check_setup is not clean"
}

write_stage_reports global_place
write_db $::env(STAGE_DIR)/rob.odb
