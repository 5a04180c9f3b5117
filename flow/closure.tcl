# Closure on the routed database: threshold swaps for setup and hold on extracted parasitics
set ::clock_tree_built 1
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/reports.tcl
source $::env(FLOW_DIR)/clock_slew.tcl

set_dont_use $::env(DONT_USE_CELLS)

# Extracted parasitics, read for each corner
define_process_corner -ext_model_index 0 X
proc extract_and_read {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(STAGE_DIR)/$name.spef
  read_extracted $::env(STAGE_DIR)/$name.spef
}
extract_and_read before
hold_scan_enable

proc misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  set slew_pins [llength [clock_pins_over $::env(CLOCK_SLEW_PS)]]
  set violators [sta::max_slew_violation_count]
  set cap [sta::max_capacitance_violation_count]
  return [list $setup $hold $slew_pins $violators $cap]
}
set start_master [dict create]
foreach inst [$block getInsts] {
  dict set start_master [$inst getName] [[$inst getMaster] getName]
}

lassign [misses] setup hold slew_pins slew_violators cap_violators
set summary [open $::env(REPORT_DIR)/closure_repair.txt w]
puts $summary [format "before setup_wns_ps %.1f hold_wns_ps %.1f clock_pins_over %d slew_violations %d cap_violations %d" \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew_pins $slew_violators $cap_violators]
write_stage_reports closure_before

# Threshold swaps only
# Every R, L and SL cell of one size shares its footprint and pins, so a swap needs no placement or
# routing change. A rerouted repair moved the window loop by 20 ps either way, so nothing is rerouted here.
# Both are judged with a margin, for the ECO stage's spread from run to run.
set hold_margin [sta::time_ui_sta $::env(CLOSURE_HOLD_SWAP_MARGIN_PS)]
if {$setup < [sta::time_ui_sta $::env(CLOSURE_SETUP_MARGIN_PS)] || $hold < $hold_margin} {
  # The router's database callbacks crash on swapMaster unless an incremental session is open. It is never
  # closed, because a swap leaves every wire as it is.
  global_route -start_incremental
  set swaps 0
  # Setup: the cells of each failing path take the next faster flavour of their own size, while hold
  # stays above its margin. repair_timing's vt_swap also took larger sizes (clone14335, BUFx4 to BUFx4f
  # in R20), whose take-back below then left the base 9.3 ps short.
  # Logic cells go first. Flops of the paths still under the margin go second, because a flop's swap
  # also moves the load on its clock leaf: eco1's worst path (dma_ready to the DMA skid buffer) was
  # all SLVT logic after the first pass and ended at an RVT scan flop with 36 ps of setup time.
  # Clock gates and latches are never swapped.
  set faster {R L L SL}
  proc setup_swaps {class faster hold_margin} {
    set block [ord::get_db_block]
    set swaps 0
    for {set round 0} {$round < 10 && [sta::worst_slack_cmd max] < [sta::time_ui_sta $::env(CLOSURE_SETUP_MARGIN_PS)]} {incr round} {
      set names {}
      foreach path [find_timing_paths -path_delay max -corner ss -slack_max $::env(CLOSURE_SETUP_MARGIN_PS) -group_path_count 200 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          foreach cell [get_cells -of_objects [get_property $point pin]] {
            set name [get_full_name $cell]
            if {$name ni $names} {
              lappend names $name
            }
          }
        }
      }
      set round_swaps 0
      foreach name $names {
        # The timer gives flop names without the escapes that the database keeps on their brackets
        # (out_data\[186\]). The logic pass looks its names up as they come, as it did in R21, and so
        # still passes over every cell whose database name carries an escape (in the base netlist
        # 232 buffers, 20 clock gates and 4 reset flops besides the scan flops).
        if {$class eq "flops"} {
          set name [string map {[ \\[ ] \\]} $name]
        }
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavour] || [regexp {^(ICG|DHL|DLL)} $master]} {
          continue
        }
        set flop [regexp {^(DFF|SDF)} $master]
        if {($class eq "logic") == $flop} {
          continue
        }
        set quicker [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $faster $flavour]]
        if {$quicker eq "NULL"} {
          continue
        }
        set hold_floor [expr {min([sta::worst_slack_cmd min], $hold_margin)}]
        if {$flop} {
          set setup_before [sta::worst_slack_cmd max]
        }
        $inst swapMaster $quicker
        # A flop's new clock pin load moves its leaf, so a flop swap must not lose setup elsewhere either.
        set undo [expr {[sta::worst_slack_cmd min] < $hold_floor || ($flop && [sta::worst_slack_cmd max] < $setup_before)}]
        if {$flop} {
          puts [format "Closure: flop %s to %s %s, setup %.1f ps, hold %.1f ps" $name [$quicker getName] \
            [expr {$undo ? "undone" : "kept"}] [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
        }
        if {$undo} {
          $inst swapMaster [[ord::get_db] findMaster $master]
        } else {
          incr swaps
          incr round_swaps
        }
      }
      if {$round_swaps == 0} {
        break
      }
    }
    return $swaps
  }
  set swaps [setup_swaps logic $faster $hold_margin]
  puts [format "Closure: %d logic swaps for setup, setup %.1f ps, hold %.1f ps" $swaps \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  set flop_swaps 0
  if {[sta::worst_slack_cmd max] < [sta::time_ui_sta $::env(CLOSURE_SETUP_MARGIN_PS)]} {
    set flop_swaps [setup_swaps flops $faster $hold_margin]
    incr swaps $flop_swaps
  }

  # Hold: the cells of each failing path that are faster than R take R, while setup stays above its
  # closure margin, or where it already is below, where it is.
  set setup_floor [expr {min([sta::worst_slack_cmd max], [sta::time_ui_sta $::env(CLOSURE_SETUP_MARGIN_PS)])}]
  # Names are taken from all failing paths first, because a swap invalidates the path objects.
  foreach corner $::env(CORNERS) {
    set names {}
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::env(CLOSURE_HOLD_SWAP_MARGIN_PS) -group_path_count 50 -endpoint_path_count 1] {
      # A pin can give more than one cell here (eco2 stopped on it with STA-2204), so each is taken.
      foreach point [get_property $path points] {
        foreach cell [get_cells -of_objects [get_property $point pin]] {
          set name [get_full_name $cell]
          if {$name ni $names} {
            lappend names $name
          }
        }
      }
    }
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master -> base flavour] || [string match *DFF* $master] || [string match SDF* $master]} {
        continue
      }
      set slower [[ord::get_db] findMaster ${base}_ASAP7_75t_R]
      if {$slower eq "NULL"} {
        continue
      }
      $inst swapMaster $slower
      if {[sta::worst_slack_cmd max] < $setup_floor} {
        $inst swapMaster [[ord::get_db] findMaster $master]
      } else {
        incr swaps
      }
    }
  }
  lassign [misses] setup hold slew_pins slew_violators cap_violators
  puts $summary [format "after setup_wns_ps %.1f hold_wns_ps %.1f clock_pins_over %d slew_violations %d cap_violations %d swaps %d flop_swaps %d" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew_pins $slew_violators $cap_violators $swaps $flop_swaps]
} else {
  puts $summary "no repair needed"
}
close $summary

write_stage_reports closure

# The swap move can also take a larger size of the cell (R14: one BUFx6f to BUFx12f, which then
# overlapped its neighbour), so every cell keeps its starting size in the flavour that repair chose.
# This comes last, after the figures: the timer's queries after such a size change stopped the run
# with STA-2204 (R15, eco2). The final stage times the result again on its own extraction.
foreach inst [$block getInsts] {
  set start [dict get $start_master [$inst getName]]
  set now [[$inst getMaster] getName]
  if {$now eq $start || ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $start -> start_base]
      || ![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $now -> now_base now_flavour] || $now_base eq $start_base} {
    continue
  }
  set kept [[ord::get_db] findMaster ${start_base}_ASAP7_75t_$now_flavour]
  if {$kept eq "NULL"} {
    set kept [[ord::get_db] findMaster $start]
  }
  $inst swapMaster $kept
  puts "Closure: [$inst getName] kept at [$kept getName], not $now"
}

# Swap list
# The router's incremental session, which the swaps need open to avoid a crash in its database
# callbacks, takes the wires off every net of a swapped cell. So only the list is kept here, and
# flow/closure_apply.tcl makes the same swaps on the routed database in a session of its own.
set swap_file [open $::env(STAGE_DIR)/swaps.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $start_master $name] ne [[$inst getMaster] getName]} {
    puts $swap_file [list $name [[$inst getMaster] getName]]
  }
}
close $swap_file
