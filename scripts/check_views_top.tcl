# One reading of the views top at one corner: the block as its Liberty view, or flat
set corner $::env(VIEWS_TOP_CORNER)
set reading $::env(VIEWS_TOP_READING)
set block $::env(VIEWS_TOP_INSTANCE)

# Liberty
foreach lib $::env([string toupper $corner]_LIBS) {
  read_liberty $lib
}
if {$reading eq "view"} {
  # The late view serves the max analysis and the early view the min analysis, as the integration notes read them.
  read_liberty -max $::env(VIEWS_TOP_VIEW)
  read_liberty -min $::env(VIEWS_TOP_EARLY_VIEW)
} else {
  foreach lib $::env(MACRO_LIBS) {
    read_liberty $lib
  }
}

# Netlists
if {$reading eq "flat"} {
  read_verilog $::env(VIEWS_TOP_NETLIST)
}
read_verilog $::env(VIEWS_TOP_TOP)
link_design views_top

# Parasitics
# read_spef -path leaves every net through a block port unannotated, because the driver or a load sits
# at the top. The port nets are therefore read again at the top, rewritten from the same SPEF.
if {$reading eq "flat"} {
  read_spef -path $block $::env(VIEWS_TOP_SPEF)
  read_spef $::env(VIEWS_TOP_BOUNDARY_SPEF)
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found \d+ unannotated drivers} $annotation] || ![regexp {Found 0 partially unannotated drivers} $annotation]} {
    puts $annotation
    error "parasitics incomplete at $corner"
  }

  # Tie cells and drivers without loads (unused macro outputs, clock tree dummy loads, open ports) need no parasitics
  set unannotated {}
  set excused 0
  foreach line [lrange [split $annotation \n] 1 end] {
    if {![regexp {^ (\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {[llength $pin] == 1} {
      set net [get_nets -quiet -of_objects $pin]
      if {[string match TIE* [get_property [get_cells -of_objects $pin] ref_name]] || $net in {"" NULL}} {
        incr excused
        continue
      }
      sta::redirect_string_begin
      report_net [get_full_name $net]
      set connections [sta::redirect_string_end]
      if {[regexp {Number of loads: 0\n} $connections]} {
        incr excused
        continue
      }
    }
    lappend unannotated $name
  }
  if {[llength $unannotated]} {
    error "[llength $unannotated] drivers without parasitics at $corner, for example [lindex $unannotated 0]"
  }
  puts "Parasitics: every driver annotated but $excused ties and drivers without loads"
}

# Clocks as the block's func mode declares them
create_clock -name clk -period $::env(VIEWS_TOP_PERIOD) [get_ports clk]
create_generated_clock -name reg_clk -source [get_ports clk] -divide_by $::env(VIEWS_TOP_DIVIDE) [get_ports reg_clk]
set_propagated_clock [all_clocks]

# Uncertainty as in the block
foreach {from to side value} $::env(VIEWS_TOP_UNCERTAINTY) {
  if {$from eq "-"} {
    set_clock_uncertainty -$side $value [get_clocks $to]
  } else {
    set_clock_uncertainty -from [get_clocks $from] -to [get_clocks $to] -$side $value
  }
}

# Case analysis of the func mode
foreach {port value} $::env(VIEWS_TOP_CASE) {
  set_case_analysis $value [get_ports $port]
}

# On-chip variation
foreach {side factor cells} $::env(VIEWS_TOP_DERATE) {
  if {$cells eq "-"} {
    set_timing_derate -$side $factor
  } elseif {$reading eq "flat"} {
    set_timing_derate -cell_delay -$side $factor [get_lib_cells $cells]
  }
}

# The views carry the block's own derates, so the top's derate is kept off the block's arcs, as the
# integration notes ask.
if {$reading eq "view"} {
  set block_cells [get_lib_cells */rob_top]
  if {[llength $block_cells] == 0} {
    error "no rob_top cell in the views"
  }
  set_timing_derate -cell_delay -early 1.0 $block_cells
  set_timing_derate -cell_delay -late 1.0 $block_cells
}

# Worst slack through each block port, at the top register on its net
set ports [open $::env(VIEWS_TOP_PORTS)]
set slacks [open $::env(VIEWS_TOP_SLACKS) w]
while {[gets $ports line] >= 0} {
  lassign $line direction port pin
  set found [get_pins $pin]
  puts $slacks "$port [get_property $found slack_max] [get_property $found slack_min]"
}
close $ports
close $slacks

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
puts "VIEWS-TOP READING DONE $reading $corner"
