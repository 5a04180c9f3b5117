# Wires off the nets of pins that the detailed router found no access point for (DRT-1231)
# The kept wires of an ECO can box in a pin of a net that the ECO did not change. That net then loses
# its wires as well, keeps its guides, and the route runs again.
read_db $::env(STAGE_INPUT)
set block [ord::get_db_block]

set file [open $::env(ROUTE_RETRY_PINS)]
foreach pin [split [string trim [read $file]] \n] {
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for pin $pin"
  }
  set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "Unrouted [$net getName] for $pin"
}
close $file

write_db $::env(STAGE_INPUT)
