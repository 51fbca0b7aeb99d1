source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

set window $::env(POWER_WINDOW)
set out_stem $::env(POWER_OUT)

# TYPICAL CORNER
# The SRAM has one view, which the typical corner shares.
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $slow_libs {
  read_liberty [string map {_SS_ _TT_} $lib]
}
read_db [setting_from_env POWER_DB $flow_dir/6_final.odb]
read_spef [setting_from_env POWER_SPEF $flow_dir/6_final.spef]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ACTIVITY
read_vcd -scope [setting_from_env POWER_SCOPE dfe_tb/dut] $::env(POWER_VCD)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
if {![regexp -line {^vcd\s+(\d+)\s*$} $annotation -> annotated] ||
    ![regexp -line {^unannotated\s+(\d+)\s*$} $annotation -> unannotated]} {
  error "activity annotation not understood:\n$annotation"
}

# GROUPS
report_power -format json -digits 9 > $out_stem.groups.json

# BRANCHES
# Every clock cell and every clocked cell is traced up its clock pin through
# buffers and inverters, to a root clock gate or to a clock port. A root gate
# belongs to its own branch.
proc clock_input {inst} {
  set found {}
  set pins [$inst pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "input" && [sta::is_clock $pin]} {
      lappend found $pin
    }
  }
  $pins finish
  return $found
}

proc clock_source {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq ""} {
    return "unconnected"
  }
  set name [get_full_name $net]
  if {[info exists ::net_branch($name)]} {
    return $::net_branch($name)
  }
  set branch "undriven"
  set ports [get_ports -quiet -of_objects $net]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $ports] == 1 && [get_property $ports direction] eq "input"} {
    set branch [get_full_name $ports]
  } elseif {[llength $drivers] == 1} {
    set driver [$drivers instance]
    set cell [$driver liberty_cell]
    if {[get_property $cell is_clock_gate]} {
      set branch [get_full_name $driver]
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      set inputs [clock_input $driver]
      if {[llength $inputs] == 1} {
        set branch [clock_source $inputs]
      }
    } else {
      set branch "through [get_property $cell name]"
    }
  }
  set ::net_branch($name) $branch
  return $branch
}

proc in_clock_network {inst} {
  set pins [$inst pin_iterator]
  set clock 1
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin]} {
      set clock 0
    }
  }
  $pins finish
  return $clock
}

set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL" || $cell eq ""} {
    continue
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set group Macro
  } elseif {[in_clock_network $inst]} {
    set group Clock
  } elseif {[get_property $cell is_sequential]} {
    set group Sequential
  } else {
    continue
  }
  set inputs [clock_input $inst]
  if {[llength $inputs] == 1} {
    set branch [clock_source $inputs]
  } elseif {[llength $inputs] == 0 && [string match spare_* [get_full_name $inst]]} {
    set branch spare_flops_tied
  } elseif {[llength $inputs] == 0} {
    set branch no_clock_pin
  } else {
    set branch several_clock_pins
  }
  if {$group eq "Clock" && [get_property $cell is_clock_gate]} {
    set branch [get_full_name $inst]
  }
  set key [list $branch $group]
  if {![info exists sums($key)]} {
    set sums($key) {0 0 0 0}
    set counts($key) 0
  }
  set sums($key) [lmap sum $sums($key) part [sta::instance_power $inst $scene] {expr {$sum + $part}}]
  incr counts($key)
}

set out [open $out_stem.branches.tsv w]
puts $out "window\tbranch\tgroup\tcells\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach key [lsort [array names sums]] {
  lassign $key branch group
  puts $out [join [list $window $branch $group $counts($key) {*}$sums($key)] \t]
}
close $out

set out [open $out_stem.activity.tsv w]
puts $out "window\tannotated\tunannotated"
puts $out "$window\t$annotated\t$unannotated"
close $out
puts "wrote $out_stem.groups.json, $out_stem.branches.tsv, $out_stem.activity.tsv"
