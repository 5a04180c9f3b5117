# Closure swaps applied to the database of the closure ECO
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

set swaps 0
set swap_file [open $::env(STAGE_DIR)/swaps.txt]
foreach line [split [read $swap_file] \n] {
  if {$line eq ""} {
    continue
  }
  lassign $line name master
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "closure_apply: no instance $name"
  }
  $inst swapMaster [[ord::get_db] findMaster $master]
  incr swaps
}
close $swap_file
puts "Applied $swaps threshold swaps"

write_db $::env(STAGE_DIR)/rob.odb
