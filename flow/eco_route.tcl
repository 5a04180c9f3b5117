# Detailed route of the nets that an ECO unrouted, on the guides that its database carries
# The router runs in a session of its own. Run at the end of the ECO's long session, its track
# assignment came out differently from one checkout path to another on the same input (R19), while a
# fresh session on the saved database repeated it exactly.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reroute.tcl

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLOCK_LAYER)-$::env(MAX_ROUTING_LAYER)

# Detailed route with the clock rules off
set rules [clock_rules_off]
set start [clock seconds]
detailed_route -output_drc $::env(ROUTE_DRC) -verbose 1
set route_seconds [expr {[clock seconds] - $start}]
clock_rules_back $rules

# Router DRC count
set markers 0
set drc [open $::env(ROUTE_DRC)]
foreach line [split [read $drc] \n] {
  if {[string match "violation type*" $line]} {
    incr markers
  }
}
close $drc
puts "Router DRC markers: $markers"
set summary [open $::env(ROUTE_SUMMARY) a]
puts $summary "router_drc_markers $markers"
puts $summary "route_seconds $route_seconds"
flush $summary
if {$markers > 0 && $::env(ROUTE_CLEAN)} {
  error "$markers router DRC markers"
}

# Fill, counted against the start database's fill
if {[info exists ::env(FILL_START)]} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  set start_fill [dict create]
  set file [open $::env(FILL_START)]
  foreach line [split [string trim [read $file]] \n] {
    dict set start_fill [lindex $line 0] [lrange $line 1 end]
  }
  close $file
  set fill_now 0
  set fill_kept 0
  foreach inst [$block getInsts] {
    if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr fill_now
      set name [$inst getName]
      if {[dict exists $start_fill $name] && [dict get $start_fill $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr fill_kept
      }
    }
  }
  puts $summary "fill_cells_after $fill_now"
  puts $summary "fill_cells_kept $fill_kept"
}

close $summary
write_db $::env(STAGE_OUTPUT)
