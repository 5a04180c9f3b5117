# Reroute of a routed database after an ECO
# Routing only the changed nets gave markers by the hundred thousand in R14. R24 traced them to
# extract_parasitics, which rewrites the wires, and found about 200 more at the clock nets' tapers.
# Until a reroute that keeps wires is built, every signal wire is taken off and routed again. The nets that the ECO left alone keep the guides of the
# routed database and so take nearly the same paths as before; the changed nets get new guides from a
# global route of the whole design. The detailed route itself runs in a session of its own
# (flow/eco_route.tcl).
proc unroute_keeping_guides {changed_names congestion_report} {
  set block [ord::get_db_block]
  set old_guides [dict create]
  foreach net [$block getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    dict set old_guides [$net getName] $guides
  }
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
  global_route -congestion_iterations 50 -congestion_report_file $congestion_report

  set changed [dict create]
  foreach name $changed_names {
    dict set changed $name 1
  }
  set kept 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $changed $name] || ![dict exists $old_guides $name] || [llength [dict get $old_guides $name]] == 0} {
      continue
    }
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
    foreach entry [dict get $old_guides $name] {
      lassign $entry layer via_layer box congested
      odb::dbGuide_create $net $layer $via_layer $box $congested
    }
    incr kept
  }
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "Reroute: [dict size $changed] changed nets on new guides, $kept nets on the routed database's guides"
  return $kept
}
