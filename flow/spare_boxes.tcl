# Boxes of a final database for scripts/spare_picture: the core, macros, cells and spare cells in um
# Fill and tap cells are left out. Writes SPARE_BOXES.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc box_um {box} {
  lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    format %.3f [expr {double($value) / $::dbu}]
  }
}

set file [open $::env(SPARE_BOXES) w]
puts $file "die [box_um [$block getDieArea]]"
puts $file "core [box_um [$block getCoreArea]]"
set counts [dict create macro 0 cell 0 spare_gate 0 spare_flop 0 spare_flop_reg_clk 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[$master isFiller] || [string match TAPCELL* [$master getName]]} {
    continue
  } elseif {[string match spare_*_flop $name]} {
    # A flop's clock is told by its leaf net, named after the clock by the tree builder
    set clock [[$inst findITerm CLK] getNet]
    set kind [expr {$clock ne "NULL" && [string match *reg_clk* [$clock getName]] ? "spare_flop_reg_clk" : "spare_flop"}]
  } elseif {[string match spare_* $name]} {
    set kind spare_gate
  } else {
    set kind cell
  }
  dict incr counts $kind
  puts $file "$kind [box_um [$inst getBBox]]"
}
close $file
puts "boxes: $counts"
if {[dict get $counts spare_gate] == 0 || [dict get $counts spare_flop] + [dict get $counts spare_flop_reg_clk] == 0} {
  error "no spare cells in $::env(STAGE_INPUT)"
}
