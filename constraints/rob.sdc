# Killdeer-ROB constraints for the func and shift modes, in ps and fF

# Mode
set mode func
if {[info exists ::env(ROB_MODE)]} {
  set mode $::env(ROB_MODE)
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "rob.sdc: unknown mode $mode"
}

# Core clock
if {$mode eq "func"} {
  set clk_period 943
} else {
  set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]

# Register clock
if {$mode eq "func"} {
  create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 2 [get_ports reg_clk]
} else {
  # The tester runs reg_clk at the shift rate of clk, so it is declared undivided here.
  create_generated_clock -name reg_clk -source [get_ports clk] -divide_by 1 [get_ports reg_clk]
}

# Tree built or ideal
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
# Integration keeps the clk and reg_clk ports within 25 ps of each other at every corner, so paths between the two clocks carry that skew on top.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -setup 53
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks reg_clk] -hold 33
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -setup 53
set_clock_uncertainty -from [get_clocks reg_clk] -to [get_clocks clk] -hold 33

# Scan enable
# The flow's stages set ROB_SCAN_EN_FREE to 1 and leave scan_en free, so that repair buffers its net and
# fixes hold on the shift paths; sign-off and the hand-off views hold it by case analysis.
if {[info exists ::env(ROB_SCAN_EN_FREE)] && $::env(ROB_SCAN_EN_FREE)} {
  # Free in the flow
} elseif {$mode eq "func"} {
  # Functional mode holds scan_en low, which selects D on every scan flop and frees the clock gates.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Shift mode holds scan_en high, which selects SI on every scan flop and opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The fakeregfile macros have a typical view only, so their arcs take twice the margin of the cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# With both corners in one session, as in the flow's stages, the reference register is the one nearest the
# mean at both corners together, and sign-off, which loads one corner a session, takes the one nearest at
# each corner alone. Two registers with the same mean arrival can differ in their early and late arrivals:
# on the spared base the flow's pick came 3.9 ps later than sign-off's at SS, and the flow read a fabric
# input's hold that much better (R27). The stages set ROB_PORT_SPREAD to 1 and widen every port window by
# the largest difference, at any corner and either side, between the early or late arrival of their own
# pick and of the register that sign-off would take there. Sign-off and the hand-off views leave it unset
# and time the exact budgets.
proc reference_spread {clock words} {
  if {![info exists ::env(ROB_PORT_SPREAD)] || !$::env(ROB_PORT_SPREAD) || [lsearch $words -reference_pin] < 0} {
    return 0.0
  }
  set chosen [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
  lassign [::clock_arrival::measure $clock] name pins means
  # Nearest register to the mean at each corner alone, ranked as at_mean_arrival ranks them
  set ranked [dict create]
  dict for {pin corners} $pins {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $name]} {
      continue
    }
    dict for {corner time} [dict get $rising $name] {
      dict lappend ranked $corner [list [expr {abs($time - [dict get $means $corner])}] [sta::get_full_name $pin] $pin]
    }
  }
  set spread 0.0
  dict for {corner list} $ranked {
    set own [lindex [lsort -real -index 0 [lsort -index 1 $list]] 0 2]
    foreach side {min max} {
      set chosen_edges [::clock_arrival::edges [lindex [$chosen vertices] 0] rise $side]
      set own_edges [::clock_arrival::edges [lindex [$own vertices] 0] rise $side]
      set key [list $name $corner rise]
      set spread [expr {max($spread, abs([dict get $chosen_edges $key] - [dict get $own_edges $key]))}]
    }
  }
  return [sta::time_sta_ui $spread]
}
set core_spread [reference_spread clk $core]
set register_spread [reference_spread reg_clk $register]
if {$core_spread > 0 || $register_spread > 0} {
  puts [format "rob.sdc: port windows widened by %.1f ps on clk and %.1f ps on reg_clk" $core_spread $register_spread]
}

# Resets
set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$register 0 [get_ports reg_rst_n]
# rst_n and reg_rst_n may change at any time. Each reaches only the first flop of its two-flop synchronizer and the clear of the output gate, so it keeps a bound of one period of its own clock and no hold check. The reset tree starts at the second flop and is timed like data.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 943
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] 1886
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# Budgets
if {$mode eq "func"} {
  set fabric_budget 380
  set dma_budget 520
  set ack_budget 420
  set cpl_budget 470
  set axil_budget 940
  set scan_budget [expr {0.4 * $clk_period}]
  set scan_register_budget [expr {0.8 * $clk_period}]
} else {
  set fabric_budget [expr {0.4 * $clk_period}]
  set dma_budget $fabric_budget
  set ack_budget $fabric_budget
  set cpl_budget $fabric_budget
  set axil_budget $fabric_budget
  set scan_budget $fabric_budget
  set scan_register_budget $fabric_budget
}

# Fabric stream, west
set inputs [get_ports {fab_tvalid fab_tdata[*] fab_tkeep[*] fab_tlast}]
set_input_delay {*}$core -min -$core_spread $inputs
set_input_delay {*}$core -max [expr {$fabric_budget + $core_spread}] $inputs
set_output_delay {*}$core -min -$core_spread [get_ports fab_tready]
set_output_delay {*}$core -max [expr {$fabric_budget + $core_spread}] [get_ports fab_tready]

# Placement to host DMA, east
set outputs [get_ports {dma_valid dma_data[*] dma_keep[*] dma_addr[*] dma_last}]
set_input_delay {*}$core -min -$core_spread [get_ports dma_ready]
set_input_delay {*}$core -max [expr {$dma_budget + $core_spread}] [get_ports dma_ready]
set_output_delay {*}$core -min -$core_spread $outputs
set_output_delay {*}$core -max [expr {$dma_budget + $core_spread}] $outputs

# ACK descriptors, south
set outputs [get_ports {ack_valid ack_desc[*]}]
set_input_delay {*}$core -min -$core_spread [get_ports ack_ready]
set_input_delay {*}$core -max [expr {$ack_budget + $core_spread}] [get_ports ack_ready]
set_output_delay {*}$core -min -$core_spread $outputs
set_output_delay {*}$core -max [expr {$ack_budget + $core_spread}] $outputs

# Completion notices, south
set outputs [get_ports {cpl_valid cpl_data[*]}]
set_input_delay {*}$core -min -$core_spread [get_ports cpl_ready]
set_input_delay {*}$core -max [expr {$cpl_budget + $core_spread}] [get_ports cpl_ready]
set_output_delay {*}$core -min -$core_spread $outputs
set_output_delay {*}$core -max [expr {$cpl_budget + $core_spread}] $outputs

# Scan chains 0 to 14 on clk
set inputs {}
set outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend inputs [get_ports "scan_in\[$chain\]"]
  lappend outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -min -$core_spread $inputs
set_input_delay {*}$core -max [expr {$scan_budget + $core_spread}] $inputs
set_output_delay {*}$core -min -$core_spread $outputs
set_output_delay {*}$core -max [expr {$scan_budget + $core_spread}] $outputs

# Scan enable, where the flow leaves it free: timed like a scan input, so that its tree is built and held
if {[info exists ::env(ROB_SCAN_EN_FREE)] && $::env(ROB_SCAN_EN_FREE)} {
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$core -max $scan_budget [get_ports scan_en]
}

# AXI4-Lite, north
set inputs [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}]
set outputs [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]
set_input_delay {*}$register -min -$register_spread $inputs
set_input_delay {*}$register -max [expr {$axil_budget + $register_spread}] $inputs
set_output_delay {*}$register -min -$register_spread $outputs
set_output_delay {*}$register -max [expr {$axil_budget + $register_spread}] $outputs

# Scan chain 15 on reg_clk
set_input_delay {*}$register -min -$register_spread [get_ports {scan_in[15]}]
set_input_delay {*}$register -max [expr {$scan_register_budget + $register_spread}] [get_ports {scan_in[15]}]
set_output_delay {*}$register -min -$register_spread [get_ports {scan_out[15]}]
set_output_delay {*}$register -max [expr {$scan_register_budget + $register_spread}] [get_ports {scan_out[15]}]
