source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set corner $::env(LIBERTY_CHECK_CORNER)
set out_file $::env(LIBERTY_CHECK_OUT)
set spef_file $::env(LIBERTY_CHECK_SPEF)

# ONE CORNER
switch $corner {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  default {error "unknown corner $corner"}
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $libs {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
read_spef $spef_file

# CONSTRAINTS OF THE BLOCK
# The ports get their own delays and slews below, so the constraints are read
# from a copy without port delays and drivers. A driving cell would hide the
# slew, and a budget would be added to the delay of 0.
set source [open $sdc_file]
set copy [open [file rootname $out_file].sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*(set_driving_cell|set_input_delay|set_output_delay)\s} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set sdc_file [file rootname $out_file].sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# PORT TIMING
# Every port is timed from or to an edge at time 0 of each clock, with no
# uncertainty, since a timing model carries none. Setup and hold follow from
# the arrival and required time of the worst path to a register.
set_clock_uncertainty 0 [all_clocks]
set clocks [get_clocks *]
set clock_ports {}
foreach clock $clocks {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
foreach clock $clocks {
  set_input_delay 0 -clock $clock -add_delay $data_inputs
  set_output_delay 0 -clock $clock -add_delay [all_outputs]
}

proc launch_clock {end} {
  return [get_name [get_property $end startpoint_clock]]
}

proc net_caps {port} {
  sta::redirect_string_begin
  report_net -digits 5 [get_full_name $port]
  set text [sta::redirect_string_end]
  if {![regexp {Wire capacitance:\s+([-0-9.e]+)} $text -> wire] ||
      ![regexp {Total capacitance:\s+(?:[-0-9.e]+-)?([-0-9.e]+)} $text -> total]} {
    error "report_net of [get_full_name $port] not understood:\n$text"
  }
  return [list $wire $total]
}

set out [open $out_file w]
puts $out "corner\tport\tclock\tquantity\tedge\tclock_slew_ps\tdata_slew_ps\tload_ff\tvalue"

# Two points of each table: fast edges with no load beyond the port's own
# wire, and slow edges with the 4 fF of the constraints.
foreach {slew load} {20 0 80 4} {
  set_input_transition $slew [all_inputs]
  set_load $load [all_outputs]

  foreach port [all_inputs] {
    lassign [net_caps $port] wire total
    puts $out [join [list $corner [get_full_name $port] - capacitance - $slew $slew $load $total] \t]
  }
  foreach port [all_outputs] {
    lassign [net_caps $port] wire total
    puts $out [join [list $corner [get_full_name $port] - capacitance - $slew $slew $load $wire] \t]
  }

  foreach port $data_inputs {
    foreach edge {rise fall} {
      foreach {side quantity} {max setup min hold} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1 \
                       -endpoint_path_count 1] {
          if {![$end is_check] || [launch_clock $end] ne [get_name [$end target_clk]]} {
            continue
          }
          set clock [get_name [$end target_clk]]
          set period [get_property [get_clocks $clock] period]
          set arrival [get_property $end arrival]
          set required [get_property $end required]
          if {$side eq "max"} {
            set value [expr {$arrival - $required + $period}]
          } else {
            set value [expr {$required - $arrival}]
          }
          puts $out [join [list $corner [get_full_name $port] $clock $quantity $edge $slew $slew $load \
                             [format %.3f $value]] \t]
        }
      }
    }
  }

  foreach port [all_outputs] {
    foreach edge {rise fall} {
      foreach {side quantity} {max late min early} {
        foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 \
                       -endpoint_path_count 1] {
          if {![$end is_output_delay] || [launch_clock $end] ne [get_name [$end target_clk]]} {
            continue
          }
          set clock [get_name [$end target_clk]]
          puts $out [join [list $corner [get_full_name $port] $clock $quantity $edge $slew $slew $load \
                             [format %.3f [get_property $end arrival]]] \t]
        }
      }
    }
  }
}
close $out
puts "wrote $out_file"

# HAND-OFF CONSTRAINTS
# Each mode's file is read into a mode of its own, where a query that matches
# nothing stops the session.
foreach {mode file} [setting_from_env LIBERTY_CHECK_MODES ""] {
  set_mode $mode
  set sdc_file $file
  read_constraints
  puts "$mode: read $file, clocks [lmap clock [all_clocks] {get_name $clock}]"
}
