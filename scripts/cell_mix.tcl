# Cells of a final database by kind and threshold
if {![file isfile $::env(CELL_MIX_INPUT)]} {
  error "cell_mix: no database $::env(CELL_MIX_INPUT)"
}
read_db $::env(CELL_MIX_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set kinds {logic hold repair clock spare}
foreach kind $kinds {
  foreach vt {R L SL} {
    set count($kind,$vt) 0
    set area($kind,$vt) 0.0
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
    continue
  }
  if {![regexp {_(R|L|SL)$} $name -> vt]} {
    error "cell_mix: no threshold in the name of $name"
  }
  # Kind from the instance names that each stage gives its cells
  set inst_name [$inst getName]
  if {[string match spare_* $inst_name]} {
    set kind spare
  } elseif {[string match hold* $inst_name]} {
    set kind hold
  } elseif {[regexp {^(place|rebuffer|input|output)[0-9]} $inst_name]} {
    set kind repair
  } elseif {[regexp {^(clkbuf|clkload)} $inst_name]} {
    set kind clock
  } else {
    set kind logic
  }
  incr count($kind,$vt)
  set area($kind,$vt) [expr {$area($kind,$vt) + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

puts [format "# Cells by kind and threshold in %s" $::env(CELL_MIX_INPUT)]
puts [format "%-8s %8s %8s %8s %8s %10s %8s" kind R L SL total area_um2 SL_pct]
set all_count 0
set all_sl 0
foreach kind $kinds {
  set total [expr {$count($kind,R) + $count($kind,L) + $count($kind,SL)}]
  set kind_area [expr {$area($kind,R) + $area($kind,L) + $area($kind,SL)}]
  set share [expr {$total ? 100.0 * $count($kind,SL) / $total : 0.0}]
  puts [format "%-8s %8d %8d %8d %8d %10.1f %8.1f" $kind $count($kind,R) $count($kind,L) $count($kind,SL) $total $kind_area $share]
  if {$kind ne "spare"} {
    incr all_count $total
    incr all_sl $count($kind,SL)
  }
}
if {$all_count == 0} {
  error "cell_mix: no standard cells in $::env(CELL_MIX_INPUT)"
}
puts [format "function cells %d, SLVT %d (%.1f%%)" $all_count $all_sl [expr {100.0 * $all_sl / $all_count}]]
