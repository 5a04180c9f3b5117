# Timing of a metal-only revision on its extracted parasitics
# The SPEF comes from flow/extract.tcl. Read in the extracting session, the paths through the spares
# crashed the timer (signal 11).
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

read_extracted $::env(STAGE_DIR)/rob.spef
hold_scan_enable

write_clock_reports $::env(STAGE_NAME)
write_stage_reports $::env(STAGE_NAME)

# Paths through every spare taken into use
set file [open $::env(SPARES_TAKEN)]
set spares {}
foreach line [split [read $file] \n] {
  if {[lindex $line 0] eq "spare"} {
    lappend spares [lindex $line 1]
  }
}
close $file
set report $::env(REPORT_DIR)/$::env(STAGE_NAME)_spare_paths.txt
set summary [open $::env(REPORT_DIR)/$::env(STAGE_NAME)_spare_slack.txt w]
file delete $report
set below 0
foreach spare $spares {
  set pins [get_pins -quiet "$spare/Y $spare/QN"]
  foreach corner $::env(CORNERS) {
    report_checks -corner $corner -through $pins -path_delay max -digits 1 -fields {slew cap fanout} >> $report
    report_checks -corner $corner -through $pins -path_delay min -digits 1 >> $report
    # A path end is freed by the next search, so each slack is read at once.
    set slacks {}
    foreach delay {max min} margin [list $::env(CLOSURE_SETUP_MARGIN_PS) $::env(CLOSURE_HOLD_SWAP_MARGIN_PS)] {
      set paths [find_timing_paths -corner $corner -through $pins -path_delay $delay]
      if {[llength $paths] == 0} {
        lappend slacks none
        continue
      }
      set slack [get_property [lindex $paths 0] slack]
      lappend slacks [format %.1f $slack]
      if {$slack < $margin} {
        incr below
      }
    }
    puts $summary [format "%-22s %-3s setup %8s ps  hold %8s ps" $spare $corner {*}$slacks]
  }
}
puts $summary "paths_below_margin $below"
close $summary
if {$below > 0} {
  puts "WARNING: $below paths through the spares are below the closure margins"
}
