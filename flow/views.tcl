# Hand-off views of the final database for one corner and mode
source $::env(FLOW_DIR)/load.tcl

set views $::env(VIEWS_DIR)
set corner $::env(CORNERS)
set mode $::env(ROB_MODE)

# Budgets from the built tree on extracted parasitics, read again after the SDC's port loads
read_spef $::env(SPEF)
set ::clock_tree_built 1
source $::env(SDC)
read_spef $::env(SPEF)

write_sdc -no_timestamp $views/rob_$mode.sdc
if {$mode eq "func" && $corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/rob.lef
}
# The timing model and the port figures are written in func mode only.
if {$mode eq "func"} {

  # Timing model. write_timing_model keeps one clock-to-output table per arc, from the longest path, and
  # its input constraints carry no on-chip variation. flow/view_arcs.py writes the early and late views
  # from this model and from the port figures below.
  write_timing_model -library_name rob_top_$corner -cell_name rob_top $views/model_$corner.lib

  # Port figures
  # Every data port is timed from or to an ideal edge of its own clock at the clock port, as a top sees
  # it: its delay is set to zero, without the reference pin of the block's budgets.
  # Inputs, setup: a slow edge at the pin (VIEW_INPUT_EDGE_PS), with the port's wire inside the figure.
  # Inputs, hold: driven by the input buffer that the integration notes take, whose delay the top times,
  # so the arrival at the first pin inside is taken off again; the port's wire goes with it, which
  # makes the hold time larger, never smaller. Outputs are timed at each load of the model's tables, so
  # that the views' tables are the block's own figures at every index. A port driven by a buffer
  # above x2, as some of rob_fast's DMA outputs are, has its table up to 184.32 fF, and a BUFx24 up to
  # 1474.56 fF.
  set loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16 184.32 368.64 737.28 1474.56}
  set port_clock [dict create]
  set sdc [open $views/rob_$mode.sdc]
  foreach line [split [read $sdc] \n] {
    if {[regexp {^set_(input|output)_delay .*-clock \[get_clocks \{(\w+)\}\].*\[get_ports \{([^\}]+)\}\]$} $line -> direction clock port]} {
      if {[dict exists $port_clock $port] && [lindex [dict get $port_clock $port] 1] ne $clock} {
        error "views: $port has delays on two clocks"
      }
      dict set port_clock $port [list $direction $clock]
    }
  }
  close $sdc
  if {[dict size $port_clock] == 0} {
    error "views: no port delays in $views/rob_$mode.sdc"
  }
  set outputs {}
  dict for {port entry} $port_clock {
    lassign $entry direction clock
    set object [get_ports $port]
    unset_${direction}_delay $object
    set_${direction}_delay 0 -clock [get_clocks $clock] $object
    if {$direction eq "input"} {
      set_driving_cell -min -lib_cell $::env(DRIVER_CELL) -pin Y $object
      set_input_transition -max $::env(VIEW_INPUT_EDGE_PS) $object
    } else {
      lappend outputs $port
    }
  }

  # A port's load or driving cell, once set, takes the annotation off its net, so the parasitics are read
  # again after each change.
  read_spef $::env(SPEF)

  proc figure {value} {
    if {abs($value) >= 1e20} {
      return inf
    }
    return [format %.4f $value]
  }
  set figures [open $views/ports_$corner.txt w]
  puts $figures "# Port figures of rob_top at $corner, written by flow/views.tcl. Inputs: direction port clock period"
  puts $figures "# transition analysis - slack arrival_taken_off. Outputs: direction port clock period transition"
  puts $figures "# analysis load slack slew_at_port. Times in ps, loads in fF."
  dict for {port entry} $port_clock {
    lassign $entry direction clock
    if {$direction ne "input"} {
      continue
    }
    set object [get_ports $port]
    set period [get_property [get_clocks $clock] period]
    foreach rf {rise fall} {
      foreach analysis {max min} {
        set paths [find_timing_paths -${rf}_from $object -path_delay $analysis -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
          puts $figures "input $port $clock $period $rf $analysis - inf 0"
          continue
        }
        # The first point is the port, the second the first pin inside, reached through the buffer and the
        # port's wire.
        set points [get_property [lindex $paths 0] points]
        set arrival [get_property [lindex $points [expr {$analysis eq "max" ? 0 : 1}]] arrival]
        puts $figures "input $port $clock $period $rf $analysis - [figure [get_property [lindex $paths 0] slack]] [figure $arrival]"
      }
    }
  }
  foreach load $loads {
    set_load -pin_load $load [get_ports $outputs]
    read_spef $::env(SPEF)
    foreach port $outputs {
      set object [get_ports $port]
      set clock [lindex [dict get $port_clock $port] 1]
      set period [get_property [get_clocks $clock] period]
      foreach rf {rise fall} {
        foreach analysis {max min} {
          puts $figures "output $port $clock $period $rf $analysis $load [figure [get_property $object slack_${analysis}_$rf]] [figure [get_property $object slew_${analysis}_$rf]]"
        }
      }
    }
  }
  close $figures
  puts "Port figures: [dict size $port_clock] ports, [llength $outputs] outputs at [llength $loads] loads"
}
