# Parasitics and timing of a metal-only revision
# Extraction rewrites every wire, so this session writes the SPEF and reports, never the database.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(STAGE_DIR)/rob.spef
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
foreach spare $spares {
  set pins [get_pins -quiet "$spare/Y $spare/QN"]
  foreach corner $::env(CORNERS) {
    report_checks -corner $corner -through $pins -path_delay max -digits 1 -fields {slew cap fanout} >> $report
    report_checks -corner $corner -through $pins -path_delay min -digits 1 >> $report
    set setup [lindex [find_timing_paths -corner $corner -through $pins -path_delay max] 0]
    set hold [lindex [find_timing_paths -corner $corner -through $pins -path_delay min] 0]
    puts $summary [format "%-22s %-3s setup %8.1f ps  hold %8.1f ps" $spare $corner \
      [get_property $setup slack] [get_property $hold slack]]
  }
}
close $summary
