source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# DESIGN
set database [setting_from_env CLOCK_REPORT_DB $flow_dir/6_final.odb]
read_corner_libraries
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# TREE PRESENT
# A built tree leaves the clock pin driving a few buffers. Without one the pin
# drives the registers directly.
set problems {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set net [[$block findBTerm $name] getNet]
  set loads [expr {[llength [$net getITerms]]}]
  if {$loads > $clock_root_loads} {
    lappend problems "$name has no tree: its pin drives $loads cells"
  }
}

# ROUTED WIRES
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  lappend problems "$database has no routed signal nets"
}
if {[llength $problems] > 0} {
  error [join $problems "\n"]
}

# PARASITICS
# Extracted once, as the layout has one set of rules, and read for each corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [report_file clock_report.spef]
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
set_propagated_clock [all_clocks]

set block_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend block_masters [$master getName]
    }
  }
}

# LATENCY AT EACH REGISTER
# The insertion delay of a register is the arrival of its active rising edge,
# midway between early and late. Clock gates and SRAMs are not sinks of the
# tree and are left out. A pin whose arrival cannot be read fails the report.
proc register_latencies {clock corner} {
  set head "([get_name $clock] ^) r "
  set latencies {}
  foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
    set inst [$pin instance]
    if {[get_property $inst ref_name] in $::block_masters} {
      continue
    }
    if {[llength [get_pins -quiet -of_objects $inst -filter "direction == output && is_clock"]] > 0} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      error "no rising arrival of [get_name $clock] at [get_full_name $pin] ($corner): $text"
    }
    lappend latencies [list [expr {($early + $late) / 2.0}] [get_full_name $pin]]
  }
  if {[llength $latencies] == 0} {
    error "[get_name $clock] reaches no register at the $corner corner"
  }
  return [lsort -real -index 0 $latencies]
}

# REPORT
set report [open [report_file clock_report.rpt] w]
puts $report [format "%-10s %-6s %7s %9s %9s %9s %8s  %s" clock corner sinks min_ps mean_ps max_ps skew_ps "earliest / latest register"]
set failures {}
foreach clock [all_clocks] {
  foreach corner {slow fast} {
    set latencies [register_latencies $clock $corner]
    set sum 0.0
    foreach entry $latencies {
      set sum [expr {$sum + [lindex $entry 0]}]
    }
    lassign [lindex $latencies 0] first first_pin
    lassign [lindex $latencies end] last last_pin
    set skew [expr {$last - $first}]
    puts $report [format "%-10s %-6s %7d %9.1f %9.1f %9.1f %8.1f  %s / %s" [get_name $clock] $corner \
      [llength $latencies] $first [expr {$sum / [llength $latencies]}] $last $skew $first_pin $last_pin]
    if {$skew > $clock_skew_limit} {
      lappend failures "[get_name $clock] at $corner: skew $skew ps over $clock_skew_limit ps"
    }
  }
}
close $report
if {[llength $failures] > 0} {
  error [join $failures "\n"]
}
