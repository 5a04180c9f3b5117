# Stage reports at the slow corner
proc write_stage_reports {stage} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set prefix $::env(REPORT_DIR)/$stage

  # Timing by corner
  set summary [open ${prefix}_summary.txt w]
  puts $summary "stage $stage"
  foreach corner $::env(CORNERS) {
    set suffix [expr {[llength $::env(CORNERS)] > 1 ? "_$corner" : ""}]
    report_checks -corner $corner -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 \
      > ${prefix}_paths$suffix.txt
    report_checks -corner $corner -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > ${prefix}_hold_paths$suffix.txt
    puts $summary [format "setup_wns_ps%s %.1f" $suffix [worst_slack -corner $corner -max]]
    puts $summary [format "setup_tns_ps%s %.1f" $suffix [total_negative_slack -corner $corner -max]]
    puts $summary [format "hold_wns_ps%s %.1f" $suffix [worst_slack -corner $corner -min]]
  }

  # Worst setup slack by unit
  set units [open ${prefix}_units.txt w]
  foreach unit {u_in u_parse u_trk u_sack u_plc u_cpl u_csr u_stat} {
    set cells [get_cells -quiet $unit.*]
    if {[llength $cells] == 0} {
      puts $units [format "%-8s no cells" $unit]
      continue
    }
    set paths [find_timing_paths -path_delay max -to $cells -group_path_count 1]
    if {[llength $paths] == 0} {
      puts $units [format "%-8s no constrained endpoint" $unit]
      continue
    }
    set path [lindex $paths 0]
    puts $units [format "%-8s %8.1f ps  %s -> %s" $unit [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  close $units

  # Cells, flavours and utilization
  set counts [dict create R 0 L 0 SL 0]
  set total 0
  set cell_area 0.0
  set macro_area 0.0
  set taps 0
  set macros 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      incr macros
      continue
    }
    if {[string match TAPCELL* [$master getName]]} {
      incr taps
      set cell_area [expr {$cell_area + $area}]
      continue
    }
    incr total
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  puts $summary "cells $total"
  puts $summary "tap_cells $taps"
  puts $summary "macros $macros"
  puts $summary [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
  puts $summary [format "utilization_pct %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  foreach flavour {R L SL} name {rvt lvt slvt} {
    puts $summary [format "${name}_cells %d (%.1f%%)" [dict get $counts $flavour] \
      [expr {100.0 * [dict get $counts $flavour] / max($total, 1)}]]
  }
  close $summary

  # Picture
  save_image -width 1000 -display_option {Nets/Power false} -display_option {Nets/Ground false} ${prefix}_layout.png
}

# Clock insertion, skew and tree size
proc write_clock_reports {stage} {
  set block [ord::get_db_block]
  set prefix $::env(REPORT_DIR)/$stage
  report_clock_latency -clocks {clk reg_clk} > ${prefix}_latency.txt
  report_clock_skew > ${prefix}_skew.txt

  # Register arrival spread by clock and corner, macros apart
  set clocks [open ${prefix}_clocks.txt w]
  set macros [::clock_arrival::macros]
  dict for {clock pins} [::clock_arrival::latencies $macros] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [sta::time_sta_ui $time]
      }
    }
    dict for {corner values} $times {
      set sorted [lsort -real $values]
      puts $clocks [format "%-8s %-3s registers %5d  min %6.1f  mean %6.1f  max %6.1f  spread %6.1f ps" $clock $corner \
        [llength $values] [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end] \
        [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
    }
  }

  # Macro clock pins against the registers
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set vertex [lindex [[get_pins [$inst getName]/wclk] vertices] 0]
      set line [format "%-26s wclk" [$inst getName]]
      dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise] clk] {
        append line [format "  %s %6.1f ps" $corner [sta::time_sta_ui $time]]
      }
      puts $clocks $line
    }
  }

  # Clock buffers
  set buffers 0
  foreach inst [$block getInsts] {
    if {[regexp {^(clkbuf_|clock_tap_|clock_feed_|reg_clk_delay_)} [$inst getName]]} {
      incr buffers
    }
  }
  puts $clocks "clock_buffers $buffers"
  close $clocks
}

# Extracted parasitics, read the way sign-off reads them
# The SDC picks each port budget's reference register from the clock arrivals that it sees, so it is
# sourced again once the SPEF is in. The SPEF is read once more, since a load set after an arrival was
# asked for is timed wrongly until then.
proc read_extracted {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  uplevel #0 [list source $::env(SDC)]
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# scan_en held low, as in sign-off's func mode
# The stages before routing leave it free to build and hold its tree. Held, it no longer times into the
# clock gate and flop enables at the core period, which sign-off never does, and the SI checks stay.
proc hold_scan_enable {} {
  set_case_analysis 0 [get_ports scan_en]
}
