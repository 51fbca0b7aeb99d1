# PATH FIGURES
proc ps {seconds} {
  return [sta::time_sta_ui $seconds]
}

proc signed {value} {
  return [format %+.1f $value]
}

proc escaped {name} {
  return [string map {\[ \\\[ \] \\\]} $name]
}

proc pin_of {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "no pin $name in the design"
  }
  return $pin
}

proc is_port {pin} {
  return [get_property $pin is_port]
}

proc cell_name {pin} {
  if {[is_port $pin]} {
    return ""
  }
  return [get_full_name [$pin instance]]
}

proc ref_name {pin} {
  if {[is_port $pin]} {
    return ""
  }
  return [get_property [$pin instance] ref_name]
}

# Stage delays of one path, in ps. Two points on one cell make a cell stage and
# two on different cells a wire stage. Clock-to-output runs from the launching
# clock pin, whose edge is read from the tag of the first point.
proc path_figures {end} {
  set side $::side
  set points [get_property $end points]
  if {[llength $points] < 2} {
    error "path to [get_full_name [get_property $end endpoint]] has [llength $points] points"
  }
  set first [lindex $points 0]
  set first_pin [get_property $first pin]
  set figures [dict create slack [get_property $end slack] start [get_full_name $first_pin] \
                 end [get_full_name [get_property [lindex $points end] pin]] \
                 margin [ps [$end margin]] output_delay [$end is_output_delay] \
                 group [$end path_group_name] clock_to_output "" skew ""]
  if {![is_port $first_pin]} {
    set clock_pins [get_pins -of_objects [$first_pin instance] -filter is_clock]
    if {[llength $clock_pins] != 1} {
      error "[get_full_name $first_pin]: [llength $clock_pins] clock pins on its cell"
    }
    if {![regexp {^\S+ \S+ \S+ \S+ ([v^]) } [$first tag] -> mark]} {
      error "no launching clock edge in the tag '[$first tag]' of [get_full_name $first_pin]"
    }
    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
    set clock_arrival [get_property [lindex $clock_pins 0] arrival_${side}_$edge]
    if {![string is double -strict $clock_arrival]} {
      error "no $side $edge clock arrival at [get_full_name [lindex $clock_pins 0]]"
    }
    dict set figures clock_to_output [expr {[get_property $first arrival] - $clock_arrival}]
    if {[$end is_check] && ![$end is_path_delay]} {
      set crpr [ps [$end crpr]]
      set capture [ps [$end target_clk_delay]]
      dict set figures skew [expr {$side eq "max" ? $capture - $clock_arrival + $crpr
                                                  : $clock_arrival - $capture + $crpr}]
    }
  }
  set cells 0.0
  set wires 0.0
  set cell {0.0 ""}
  set wire {0.0 ""}
  set previous $first_pin
  set previous_arrival [get_property $first arrival]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    set delay [expr {$arrival - $previous_arrival}]
    if {![is_port $pin] && ![is_port $previous] && [$pin instance] eq [$previous instance]} {
      set cells [expr {$cells + $delay}]
      if {$delay > [lindex $cell 0]} {
        set cell [list $delay "[cell_name $pin] ([ref_name $pin])"]
      }
    } else {
      set wires [expr {$wires + $delay}]
      if {$delay > [lindex $wire 0]} {
        set wire [list $delay [get_full_name [get_nets -of_objects $pin]]]
      }
    }
    set previous $pin
    set previous_arrival $arrival
  }
  dict set figures cells $cells
  dict set figures wires $wires
  dict set figures cell $cell
  dict set figures wire $wire
  dict set figures stages [expr {[llength $points] - 1}]
  return $figures
}

# CLASSES
# The first rule that matches names the class:
#   crossings and resets   a path bounded by set_max_delay (resets, clock crossings), a path between
#                          two clocks, or one that starts or ends in a reset synchronizer (*_reset.*)
#                          or a handshake synchronizer (*_sync.*)
#   ports                  starts or ends at a port
#   clock gate enables     ends on an integrated clock gate (ICG*)
#   SRAM paths             starts or ends on the SRAM macro
#   region sums            ends on the D pin of a region sum register (g_region[i].u_region.region_sum_q)
#   LMS and ring writes    ends on the D pin of an LMS accumulator or of its update queue, which also
#                          take the coefficient writes of the ring (u_region.accumulator_q, and
#                          g_queue[e].queue_q behind the entries' leaf gates)
#   lane sums and slicer   ends on the D pin of a lane register (g_lane[k].u_lane.*)
#   other                  the rest: region control, tracker, ring node, input and output
#                          stages, and the links of the scan chains (flop to SI)
set class_order {{region sums} {LMS and ring writes} {lane sums and slicer} {SRAM paths} ports {crossings and resets}
  {clock gate enables} other}

proc clock_name {clock} {
  if {$clock eq "NULL" || $clock eq ""} {
    return ""
  }
  return [get_name $clock]
}

proc path_class {end} {
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  set start_name [get_full_name $start]
  set end_name [get_full_name $finish]
  if {[$end is_path_delay] || [clock_name [$end source_clk]] ne [clock_name [$end target_clk]]
      || [regexp {_reset\.|_sync\.} $start_name] || [regexp {_reset\.|_sync\.} $end_name]} {
    return "crossings and resets"
  }
  if {[is_port $start] || [is_port $finish]} {
    return ports
  }
  if {[string match ICG* [ref_name $finish]]} {
    return "clock gate enables"
  }
  if {$::sram_master in [list [ref_name $start] [ref_name $finish]]} {
    return "SRAM paths"
  }
  if {[regexp {^g_region\[\d+\]\.u_region\.region_sum_q.*/D$} $end_name]} {
    return "region sums"
  }
  if {[regexp {^g_region\[\d+\]\.u_region\.(accumulator_q|(g_queue\[\d+\]\.)?queue_q).*/D$} $end_name]} {
    return "LMS and ring writes"
  }
  if {[regexp {^g_lane\[\d+\]\.u_lane\..*/D$} $end_name]} {
    return "lane sums and slicer"
  }
  return other
}

# Full report of one path, found again by its points and transitions
proc path_text {end} {
  set points [get_property $end points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set from [expr {[$first edge] eq "^" ? "-rise_through" : "-fall_through"}]
  set to [expr {[$last edge] eq "^" ? "-rise_to" : "-fall_to"}]
  with_output_to_variable report {
    report_checks -path_delay $::side $from [get_property $first pin] \
      $to [get_property $last pin] -format full_clock_expanded -fields {slew cap input_pins} -digits 1
  }
  return $report
}

