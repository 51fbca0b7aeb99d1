# The check's own script reads the layout, the parasitics and the activity, so both runs see the same inputs.
source [file join [file dirname [info script]] idle_power.tcl]

set scene [sta::cmd_scene]
set db [ord::get_db]
set out [open $::env(POWER_INSTANCES) w]

# DESIGN GROUPS
lassign [sta::design_power $scene] \
  total_internal total_switching total_leakage total \
  sequential_internal sequential_switching sequential_leakage sequential \
  combinational_internal combinational_switching combinational_leakage combinational \
  clock_internal clock_switching clock_leakage clock \
  macro_internal macro_switching macro_leakage macro \
  pad_internal pad_switching pad_leakage pad
foreach group {total sequential combinational clock macro pad} {
  puts $out [format "design\t%s\t%.9e\t%.9e\t%.9e\t%.9e" $group [set ${group}_internal] \
    [set ${group}_switching] [set ${group}_leakage] [set $group]]
}

# PORTS
set ports 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  set net [sta::find_net $name]
  puts $out [format "port\t%s\t%s\t%s" $name [get_property $port direction] \
    [expr {$net eq "NULL" ? "-" : [get_full_name $net]}]]
  incr ports
}

# INSTANCES
# The power groups follow the report's own rule: a macro by its LEF class, then the clock group for a cell
# whose outputs are all on the clock network, then the sequential group for a cell with a register or latch.
proc cell_kind {cell} {
  global db kinds
  if {[info exists kinds($cell)]} {
    return $kinds($cell)
  }
  set master [$db findMaster $cell]
  if {$master ne "NULL" && [$master isBlock]} {
    set kinds($cell) macro
    return macro
  }
  set kinds($cell) logic
  foreach arcs [[get_lib_cells -quiet */$cell] timing_arc_sets] {
    if {[$arcs role] in {"Reg Clk to Q" "Latch D to Q" "Latch En to Q"}} {
      set kinds($cell) register
      break
    }
  }
  return $kinds($cell)
}

set instances 0
set pins 0
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set cell [get_property $inst ref_name]
  if {[$inst liberty_cell] eq "NULL"} {
    incr no_library($cell)
    continue
  }
  set lines {}
  set outputs 0
  set clock_outputs 0
  set iterator [$inst pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    set net [$pin net]
    set clock [sta::is_clock $pin]
    if {[$pin is_driver]} {
      set direction output
      incr outputs
      incr clock_outputs $clock
    } elseif {[$pin is_load]} {
      set direction input
    } else {
      set direction other
    }
    lappend lines [format "pin\t%s\t%s\t%s\t%s\t%d" $name [$pin port_name] $direction \
      [expr {$net eq "NULL" ? "-" : [get_full_name $net]}] $clock]
  }
  $iterator finish

  set kind [cell_kind $cell]
  if {$kind eq "macro"} {
    set group macro
  } elseif {$clock_outputs == $outputs} {
    set group clock
  } elseif {$kind eq "register"} {
    set group sequential
  } else {
    set group combinational
  }
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  puts $out [format "instance\t%s\t%s\t%s\t%.9e\t%.9e\t%.9e\t%.9e" $name $cell $group $internal $switching \
    $leakage $total]
  if {$lines ne {}} {
    puts $out [join $lines "\n"]
  }
  incr instances
  incr pins [llength $lines]
}

# CELLS WITHOUT POWER
foreach cell [lsort [array names no_library]] {
  puts $out [format "nolibrary\t%s\t%d" $cell $no_library($cell)]
}
puts $out [format "end\t%d\t%d\t%d" $instances $pins $ports]
close $out
puts "instances $instances pins $pins ports $ports"
