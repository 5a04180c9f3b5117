# Floorplan: outline, scan flops, macros, pins and taps
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl

# Scan flops
# Each DFFHQN becomes the SDFH of the same drive and flavour under the same name, so the netlist still matches the RTL's registers.
# The reset synchronizers stay plain and off the chains, since a synchronizer stage may feed only the next one.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavour]} {
    continue
  }
  set name [$inst getName]
  if {[string match {u_*rst_sync.*} $name]} {
    continue
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set inst [odb::dbInst_create $block $scan_master $name]
  [$inst findITerm D] connect $data
  [$inst findITerm CLK] connect $clock
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"

# Areas
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Outline
set row_height 0.270
set site_width 0.054
set margin $::env(CORE_MARGIN)
if {[llength $::env(CORE_SIZE)] == 2} {
  lassign $::env(CORE_SIZE) core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / ($::env(CORE_UTILIZATION) / 100.0)}]
  set core_width [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
  set core_width [expr {ceil($core_width / (20 * $site_width)) * 20 * $site_width}]
  set core_height [expr {$core_width * $::env(CORE_ASPECT)}]
  set core_height [expr {ceil($core_height / (4 * $row_height)) * 4 * $row_height}]
}
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set die_right [expr {$core_right + $margin}]
set die_top [expr {$core_top + $margin}]
puts [format "Core %.3f x %.3f um, cells %.1f um2, macros %.1f um2" $core_width $core_height $cell_area $macro_area]
initialize_floorplan -site $::env(SITE) -die_area [list 0 0 $die_right $die_top] -core_area [list $margin $margin $core_right $core_top]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# Macros
set staging {}
set tracker {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_plc\.u_stg_(\d+)\.u_macro$} $name -> index]} {
    dict set staging $index $name
  } elseif {[regexp {^u_trk\.u_(st|bm)_(\d+)\.u_macro$} $name -> kind index]} {
    dict set tracker $kind$index $name
  }
}
if {[dict size $staging] != 9 || [dict size $tracker] != 12} {
  error "expected 9 staging and 12 tracker macros, found [dict size $staging] and [dict size $tracker]"
}

# Staging row
# The row ends 8 um short of the east edge and 1 um below the north edge, each macro with its pin channel on its west side.
set staging_width 8.360
set staging_height 28.000
set channel $::env(STAGING_CHANNEL)
set row_y [expr {$core_top - 1.0 - $staging_height}]
set row_x [expr {$core_right - 8.0 - 9 * ($channel + $staging_width) + $channel}]
set channels {}
for {set index 0} {$index < 9} {incr index} {
  set x [expr {$row_x + $index * ($channel + $staging_width)}]
  place_macro -macro_name [dict get $staging $index] -location [list $x $row_y] -orientation R0
  lappend channels [list [expr {round(($x - $channel) * $dbu)}] [expr {round(($row_y - $::env(MACRO_HALO)) * $dbu)}] \
    [expr {round($x * $dbu)}] [expr {round(($row_y + $staging_height + $::env(MACRO_HALO)) * $dbu)}]]
}

# Tracker columns
# Four columns of three stand on the south edge. Columns 0 and 2 are mirrored so that their pins face east into the spine that they share with columns 1 and 3.
set tracker_width 8.360
set tracker_height 33.600
set spine $::env(TRACKER_SPINE)
set pair_gap $::env(TRACKER_PAIR_GAP)
set tracker_x [expr {$margin + $::env(TRACKER_WEST)}]
set columns {
  {st0 st1 bm0}
  {bm1 bm2 bm3}
  {st2 st3 bm4}
  {bm5 bm6 bm7}
}
set column_x [list $tracker_x \
  [expr {$tracker_x + $tracker_width + $spine}] \
  [expr {$tracker_x + 2 * $tracker_width + $spine + $pair_gap}] \
  [expr {$tracker_x + 3 * $tracker_width + 2 * $spine + $pair_gap}]]
foreach column $columns x $column_x orientation {MY R0 MY R0} {
  set y $margin
  foreach key [lreverse $column] {
    place_macro -macro_name [dict get $tracker $key] -location [list $x $y] -orientation $orientation
    set y [expr {$y + $tracker_height}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows and taps
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pin channels
# cut_rows only knows macros, so rows are split at each channel by hand, and the channel is also a hard blockage to keep the placer out.
foreach channel_box $channels {
  lassign $channel_box x0 y0 x1 y1
  odb::dbBlockage_create $block $x0 $y0 $x1 $y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $y0 || [$box yMin] >= $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} {
      continue
    }
    set site [$row getSite]
    set step [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_y_origin [$box yMin]
    set left_sites [expr {($x0 - [$box xMin]) / $step}]
    set right_start [expr {[$box xMin] + (($x1 - [$box xMin] + $step - 1) / $step) * $step}]
    set right_sites [expr {([$box xMax] - $right_start) / $step}]
    set row_start [$box xMin]
    odb::dbRow_destroy $row
    if {$left_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $row_start $row_y_origin $orient HORIZONTAL $left_sites $step
    }
    if {$right_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $right_start $row_y_origin $orient HORIZONTAL $right_sites $step
    }
  }
}
tapcell -distance 25 -tapcell_master $::env(TAP_CELL) -endcap_master $::env(TAP_CELL) \
  -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)

# Pins
proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}
set west [concat fab_tvalid fab_tready [bus fab_tdata 512] [bus fab_tkeep 64] fab_tlast]
set east [concat dma_valid dma_ready [bus dma_data 512] [bus dma_keep 64] [bus dma_addr 64] dma_last]
set south [concat ack_valid ack_ready [bus ack_desc 128] cpl_valid cpl_ready [bus cpl_data 64]]
set north [concat [bus scan_in 16] [bus scan_out 16] scan_en rst_n clk reg_clk reg_rst_n \
  [bus axil_awaddr 12] axil_awvalid axil_awready [bus axil_wdata 32] [bus axil_wstrb 4] axil_wvalid axil_wready \
  [bus axil_bresp 2] axil_bvalid axil_bready [bus axil_araddr 12] axil_arvalid axil_arready \
  [bus axil_rdata 32] [bus axil_rresp 2] axil_rvalid axil_rready]
set south_start [expr {[lindex $column_x 3] + $tracker_width + 2.0}]
set_io_pin_constraint -pin_names $west -region left:* -group -order
set_io_pin_constraint -pin_names $east -region right:* -group -order
set_io_pin_constraint -pin_names $south -region bottom:$south_start-$die_right -group -order
set_io_pin_constraint -pin_names $north -region top:* -group -order
place_pins -hor_layers $::env(PIN_LAYER_HORIZONTAL) -ver_layers $::env(PIN_LAYER_VERTICAL) -min_distance $::env(PIN_DISTANCE)

write_stage_reports floorplan
write_db $::env(STAGE_DIR)/rob.odb
