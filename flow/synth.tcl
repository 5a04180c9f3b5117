# Synthesis of rob_top at the slow corner
yosys -import

set out $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)

# Kit cells and macros as black boxes
foreach lib [concat $::env(SYNTH_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib $lib
}

# RTL
# The SACK rank network unrolls past the default limit of 4000 loop iterations.
read_slang --top rob_top --keep-hierarchy --ignore-assertions --unroll-limit=100000 {*}$::env(RTL_FILES)
hierarchy -check -top rob_top

# Every macro stays, even one whose outputs are unused, because the floorplan is drawn for all 21.
setattr -set keep 1 t:fakeregfile_* t:rob_rf*

# Generic synthesis, hierarchy kept for the unit report
synth -top rob_top -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Flops named after the register bits they hold
splitnets
yosys rename -wire {t:$_*DFF*}

# Flops on DFFHQN and its async twin only
set dff_dont_use {}
foreach cell $::env(DFF_DONT_USE) {
  lappend dff_dont_use -dont_use $cell
}
dfflibmap -liberty $::env(DFF_LIB) {*}$dff_dont_use
opt

# Logic mapped for delay
setundef -zero
set abc_libs {}
foreach lib $::env(SYNTH_LIBS) {
  lappend abc_libs -liberty $lib
}
set abc_dont_use {}
foreach cell $::env(ABC_DONT_USE) {
  lappend abc_dont_use -dont_use $cell
}
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell $::env(DRIVER_CELL)"
puts $constr "set_load $::env(ABC_LOAD_FF)"
close $constr
abc {*}$abc_libs {*}$abc_dont_use -constr $out/abc.constr -D $::env(ABC_DELAY_PS)
opt_clean -purge

# Constants on tie cells
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)

# Cell count by unit
set stat_libs $abc_libs
foreach lib $::env(MACRO_LIBS) {
  lappend stat_libs -liberty $lib
}
tee -q -o $reports/synth_stat_hier.txt stat -top rob_top {*}$stat_libs
# Each line of the hierarchy counts its own module only, so a unit is the sum of its subtree.
set stat [open $reports/synth_stat_hier.txt]
set text [read $stat]
close $stat
set hierarchy [string range $text [string first "=== design hierarchy ===" $text] end]
set hierarchy [string range $hierarchy 0 [string first "\n\n" $hierarchy 40]]
set cells [dict create]
set area [dict create]
foreach line [split $hierarchy \n] {
  if {[regexp {^\s+(\d+)\s+(\S+)\s+rob_top$} $line -> total total_area]} {
    continue
  }
  if {[regexp {^\s+(\d+)\s+(\S+)\s+\S+\$rob_top\.([a-z0-9_]+)} $line -> count module_area unit]} {
    dict incr cells $unit $count
    dict set area $unit [expr {([dict exists $area $unit] ? [dict get $area $unit] : 0) + $module_area}]
  }
}
set units [open $reports/synth_units.txt w]
puts $units [format "%-16s %8s %10s" unit cells area_um2]
set counted 0
dict for {unit count} $cells {
  puts $units [format "%-16s %8d %10.1f" $unit $count [dict get $area $unit]]
  incr counted $count
}
puts $units [format "%-16s %8d" rob_top [expr {$total - $counted}]]
puts $units [format "%-16s %8d %10.1f" total $total $total_area]
close $units

# Flat netlist
flatten
opt_clean -purge
check -assert -mapped -noinit
tee -q -o $reports/synth_stat.txt stat -top rob_top {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/rob.v
