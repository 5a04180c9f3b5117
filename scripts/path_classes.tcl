# Worst setup path of each path class, with its cells by threshold, at SS
# STAGE_INPUT is a placed or routed database. With SPEF set, the routed parasitics are read and the
# clocks propagated. Without it the placement estimate is used, with ideal clocks unless PROPAGATED is 1.
# scan_en is held low in both, as in sign-off's func mode.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_extracted $::env(SPEF)
  hold_scan_enable
  set parasitics "extracted from $::env(SPEF)"
} else {
  # The tree's trunks run on M5, as the clock tree stage estimates them
  if {[info exists ::env(PROPAGATED)] && $::env(PROPAGATED)} {
    set_wire_rc -clock -layer M5
    set ::clock_tree_built 1
    source $::env(SDC)
  }
  estimate_parasitics -placement
  hold_scan_enable
  set parasitics "placement estimate"
}

# Registers by name, whose flat names carry their RTL register
proc registers_matching {patterns} {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[string match *DFF* [get_property $cell ref_name]] || [string match SDF* [get_property $cell ref_name]]} {
        lappend cells $cell
      }
    }
  }
  if {[llength $cells] == 0} {
    error "path_classes: no register matches $patterns"
  }
  return $cells
}

# Classes: name, -from and -to arguments
set loop_registers [registers_matching {u_trk.bitmap_write* u_trk.state_word* u_trk.upd_* u_trk.rdq_match_1* u_trk.gen_match_1*}]
set classes [list \
  loop [list -from $loop_registers -to $loop_registers] \
  dma_ready [list -from [get_ports dma_ready]] \
  edge [list -to [registers_matching {u_sack.turn_* u_sack.edge_*}]] \
  counters [list -to [registers_matching {u_stat.count_*}]] \
  macro_read [list -from [get_cells *.u_macro]] \
  macro_write [list -to [get_cells *.u_macro]] \
  fabric_in [list -from [get_ports {fab_tvalid fab_tdata[*] fab_tkeep[*] fab_tlast}]] \
  fabric_out [list -to [get_ports fab_tready]] \
  dma_out [list -to [get_ports {dma_valid dma_data[*] dma_keep[*] dma_addr[*] dma_last}]] \
  ack_in [list -from [get_ports ack_ready]] \
  ack_out [list -to [get_ports {ack_valid ack_desc[*]}]] \
  cpl_in [list -from [get_ports cpl_ready]] \
  cpl_out [list -to [get_ports {cpl_valid cpl_data[*]}]] \
  axil_in [list -from [get_ports {axil_awaddr[*] axil_awvalid axil_wdata[*] axil_wstrb[*] axil_wvalid axil_bready axil_araddr[*] axil_arvalid axil_rready}]] \
  axil_out [list -to [get_ports {axil_awready axil_wready axil_bresp[*] axil_bvalid axil_arready axil_rdata[*] axil_rresp[*] axil_rvalid}]] \
]

# Threshold of a cell, or - for a port or macro
proc flavour {inst} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    return $flavour
  }
  return -
}

set report [open $::env(PATH_CLASSES) w]
puts $report "# Worst setup path of each class at SS, $parasitics, read from $::env(STAGE_INPUT)"
puts $report [format "%-12s %8s %5s %4s %4s %4s  %-5s %-5s  %s" class slack_ps cells R L SL start end "startpoint -> endpoint"]
foreach {name arguments} $classes {
  set paths [find_timing_paths -path_delay max {*}$arguments -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "path_classes: no path in class $name"
  }
  set path [lindex $paths 0]
  set counts [dict create R 0 L 0 SL 0]
  set logic 0
  set seen {}
  foreach ref [get_property $path points] {
    set pin [get_property $ref pin]
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[$inst getName] in $seen} {
      continue
    }
    lappend seen [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match *DFF* $master] || [string match SDF* $master] || [[$inst getMaster] isBlock]} {
      continue
    }
    incr logic
    set type [flavour $inst]
    if {$type ne "-"} {
      dict incr counts $type
    }
  }
  set ends {}
  foreach point [list [get_property $path startpoint] [get_property $path endpoint]] {
    if {[$point is_top_level_port]} {
      lappend ends port
    } else {
      lappend ends [flavour [sta::sta_to_db_inst [$point instance]]]
    }
  }
  puts $report [format "%-12s %8.1f %5d %4d %4d %4d  %-5s %-5s  %s -> %s" $name [get_property $path slack] $logic \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] {*}$ends \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
