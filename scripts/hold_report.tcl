source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# SESSION
# One corner a session, so that clock latencies do not mix the corners.
set corner [setting_from_env HOLD_CORNER ff]
set database [setting_from_env HOLD_DB $flow_dir/6_final.odb]
set spef [setting_from_env HOLD_SPEF $flow_dir/6_final.spef]
set estimate_file [setting_from_env HOLD_ESTIMATE ""]
set report_dir [setting_from_env HOLD_REPORT_DIR $root_dir/build/hold_report]
if {$corner ni {ss ff}} {
  error "HOLD_CORNER must be ss or ff, not '$corner'"
}
foreach file [list $database $spef] {
  if {![file isfile $file]} {
    error "missing file: $file"
  }
}

# LIBRARIES OF ONE CORNER
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib [expr {$corner eq "ss" ? $slow_libs : $fast_libs}] {
  read_liberty $lib
}

# DESIGN
read_db $database
set block [ord::get_db_block]
read_spef $spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

file mkdir $report_dir
set report [open $report_dir/$corner.rpt w]
puts $report "Hold buffers and clock branches, func mode, [string toupper $corner] corner"
puts $report "database $database"
puts $report "parasitics $spef"
puts $report ""

# CLOCK BRANCH OF A REGISTER
# A register is gated when the first clock gate above it is a leaf gate, and
# free when it is a root gate; the root gate names its tile. Registers above
# every root gate sit on the free-running trunk.
proc root_gate {name} {
  return [regexp {^(g_region\[\d+\]\.)?u_gate_\w+\.u_icg$} $name]
}

proc gate_above {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      error "clock net [$net getName] is driven by $master"
    }
    set net [[$inst findITerm A] getNet]
  }
  error "clock net [$net getName] is deeper than 64 cells"
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc branch_of {inst} {
  global branch_cache
  set key [$inst getName]
  if {[info exists branch_cache($key)]} {
    return $branch_cache($key)
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL"} {
    set clock_pin [$inst findITerm clk]
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL"} {
    set branch_cache($key) {spare {} {}}
    return $branch_cache($key)
  }
  set gate [gate_above $net]
  if {$gate eq ""} {
    set branch {trunk {} {}}
  } elseif {[root_gate [plain [$gate getName]]]} {
    set branch [list free [plain [$gate getName]] {}]
  } else {
    set root [gate_above [[$gate findITerm CLK] getNet]]
    if {$root eq ""} {
      set branch [list gated trunk [plain [$gate getName]]]
    } else {
      set branch [list gated [plain [$root getName]] [plain [$gate getName]]]
    }
  }
  set branch_cache($key) $branch
  return $branch
}

# LATENCY BY TILE
# Latency is the rising clock arrival midway between early and late, as the
# clock report takes it.
set latencies {}
set gate_latencies {}
set gate_tiles {}
set clock_pins [all_registers -clock [get_clocks core_clk] -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins]
foreach pin $clock_pins {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [branch_of $inst] kind tile gate
  if {$kind eq "spare"} {
    continue
  }
  set latency [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
  set group [expr {$kind eq "trunk" ? "trunk" : $tile}]
  dict lappend latencies $group $kind $latency
  if {$kind eq "gated"} {
    dict lappend gate_latencies $gate $latency
    dict set gate_tiles $gate $group
  }
}
if {[dict size $latencies] == 0} {
  error "no register latencies of core_clk"
}

proc stats {values} {
  if {[llength $values] == 0} {
    return {0 - - - -}
  }
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [list [llength $values] [format %.1f [expr {$sum / [llength $values]}]] [format %.1f [lindex $sorted 0]] \
    [format %.1f [lindex $sorted end]] [format %.1f [expr {[lindex $sorted end] - [lindex $sorted 0]}]]]
}

puts $report "== core_clk register latency by tile, ps (free: below the root gate only; gated: below a leaf gate)"
puts $report [format "%-28s %6s %8s %8s %8s %7s   %6s %8s %8s %8s %7s   %8s" tile free mean min max spread \
  gated mean min max spread "gated-free"]
set all_values {}
foreach group [lsort [dict keys $latencies]] {
  set free {}
  set gated {}
  foreach {kind latency} [dict get $latencies $group] {
    lappend all_values $latency
    if {$kind eq "gated"} {
      lappend gated $latency
    } else {
      lappend free $latency
    }
  }
  set free_stats [stats $free]
  set gated_stats [stats $gated]
  set offset -
  if {[llength $free] > 0 && [llength $gated] > 0} {
    set offset [format %+.1f [expr {[lindex $gated_stats 1] - [lindex $free_stats 1]}]]
  }
  puts $report [format "%-28s %6s %8s %8s %8s %7s   %6s %8s %8s %8s %7s   %8s" $group {*}$free_stats {*}$gated_stats $offset]
}
lassign [stats $all_values] count mean first last spread
puts $report [format "all registers: %d, mean %s ps, earliest %s, latest %s, spread %s" $count $mean $first $last $spread]
puts $report ""

# Each leaf gate's registers against the free registers of its tile
set offsets {}
foreach gate [dict keys $gate_latencies] {
  set tile [dict get $gate_tiles $gate]
  set free {}
  foreach {kind latency} [dict get $latencies $tile] {
    if {$kind ne "gated"} {
      lappend free $latency
    }
  }
  lassign [stats [dict get $gate_latencies $gate]] count mean first last spread
  set offset [expr {[llength $free] > 0 ? $mean - [lindex [stats $free] 1] : 0.0}]
  lappend offsets [list $offset $gate $count $spread]
}
set offsets [lsort -real -index 0 $offsets]
puts $report "== leaf gates: mean latency of their registers less that of their tile's free registers, ps"
set bins {}
foreach row $offsets {
  dict incr bins [expr {int(floor([lindex $row 0] / 2.0)) * 2}]
}
foreach bin [lsort -integer [dict keys $bins]] {
  puts $report [format "  %+4d to %+4d ps %5d gates" $bin [expr {$bin + 2}] [dict get $bins $bin]]
}
puts $report "  latest gates:"
foreach row [lrange [lreverse $offsets] 0 7] {
  lassign $row offset gate count spread
  puts $report [format "    %+6.1f ps  %4d registers, spread %5s ps  %s" $offset $count $spread $gate]
}
puts $report ""

# HOLD BUFFERS
# The repair names its buffers hold<n>. A chain of them is followed down to
# the pins that it feeds, and up to the net that it was cut from.
proc hold_buffer {inst} {
  return [regexp {^hold\d+$} [$inst getName]]
}

proc chain_sinks {inst} {
  set sinks {}
  set queue [list $inst]
  while {[llength $queue] > 0} {
    set buffer [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set net [[$buffer findITerm Y] getNet]
    foreach bterm [$net getBTerms] {
      lappend sinks [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[hold_buffer $load]} {
        lappend queue $load
      } else {
        lappend sinks [list pin $iterm]
      }
    }
  }
  return $sinks
}

proc chain_root {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![hold_buffer [$driver getInst]]} {
      return $net
    }
    set inst [$driver getInst]
  }
}

proc pin_class {sinks root} {
  set classes {}
  foreach sink $sinks {
    lassign $sink kind object
    if {$kind eq "port"} {
      lappend classes port
      continue
    }
    set master [[$object getInst] getMaster]
    set pin [[$object getMTerm] getName]
    if {[$master isBlock]} {
      lappend classes sram
    } elseif {$pin eq "SI"} {
      lappend classes scan
    } elseif {$pin eq "D"} {
      lappend classes data
    } else {
      lappend classes other
    }
  }
  foreach bterm [$root getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach class {sram port scan data other} {
    if {$class in $classes} {
      return $class
    }
  }
  error "hold buffer chain with no load"
}

proc branch_label {branch} {
  lassign $branch kind tile gate
  return $kind
}

# Launch and capture branches of the worst hold path through the buffer, and
# the class of the pin that the path ends on.
proc end_class {sta_pin} {
  if {[get_property $sta_pin is_port]} {
    return port
  }
  set iterm [sta::sta_to_db_pin $sta_pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return sram
  }
  switch -- [[$iterm getMTerm] getName] {
    SI {
      return scan
    }
    D {
      return data
    }
  }
  return other
}

proc path_branches {inst} {
  set pin [get_pins [plain [$inst getName]]/A]
  set end [lindex [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
  if {$end eq ""} {
    return {none none none}
  }
  set branches {}
  set start [get_property [lindex [get_property $end points] 0] pin]
  foreach sta_pin [list $start [get_property $end endpoint]] {
    if {[get_property $sta_pin is_port]} {
      lappend branches {port {} {}}
      continue
    }
    lappend branches [branch_of [sta::sta_to_db_inst [$sta_pin instance]]]
  }
  if {[get_property $start is_port]} {
    lappend branches port
  } else {
    lappend branches [end_class [get_property $end endpoint]]
  }
  return $branches
}

proc relation {launch capture} {
  lassign $launch launch_kind launch_tile launch_gate
  lassign $capture capture_kind capture_tile capture_gate
  if {$launch_kind eq "port" || $capture_kind eq "port"} {
    return port
  }
  if {$launch_kind eq "gated" && $capture_kind eq "gated"} {
    return [expr {$launch_gate eq $capture_gate ? "same leaf gate" : "other leaf gate"}]
  }
  if {$launch_kind eq "gated"} {
    return "gated to free"
  }
  if {$capture_kind eq "gated"} {
    return "free to gated"
  }
  return [expr {$launch_tile eq $capture_tile ? "free, one tile" : "free, two tiles"}]
}

set classes {}
set relations {}
set masters {}
set area 0.0
set buffers 0
set units [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![hold_buffer $inst]} {
    continue
  }
  incr buffers
  set master [$inst getMaster]
  dict incr masters [$master getName]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  lassign [path_branches $inst] launch capture class
  if {$class eq "none"} {
    set class [pin_class [chain_sinks $inst] [chain_root $inst]]
  }
  set link [relation $launch $capture]
  dict incr classes $class
  dict incr relations "$class, $link"
}
if {$buffers == 0} {
  puts $report "== no hold buffers"
} else {
  puts $report [format "== %d hold buffers, %.1f um2" $buffers $area]
  foreach master [lsort [dict keys $masters]] {
    puts $report [format "  %-24s %6d" $master [dict get $masters $master]]
  }
  puts $report "== by the pin they protect"
  foreach class {scan data sram port other} {
    if {[dict exists $classes $class]} {
      puts $report [format "  %-8s %6d" $class [dict get $classes $class]]
    }
  }
  puts $report "== by pin and by the clock branches of the launching and capturing registers"
  foreach key [lsort [dict keys $relations]] {
    puts $report [format "  %-40s %6d" $key [dict get $relations $key]]
  }
}
puts $report ""

# REPAIR ESTIMATE AGAINST EXTRACTION
# The route stage writes the hold slack of the ends near its margin as the
# repair saw them on global routes; here the same ends are timed on the
# extracted parasitics, and the worst are tabled with the loss.
if {$estimate_file ne "" && $corner eq "ff"} {
  if {![file isfile $estimate_file]} {
    error "missing file: $estimate_file"
  }
  set channel [open $estimate_file]
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string trim $line] eq ""} {
      continue
    }
    if {[scan $line "%s %f" name estimate] != 2} {
      error "unparsed line in $estimate_file: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "$name of $estimate_file is not in $database"
    }
    set extracted [get_property $pin slack_min]
    set end [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] 0]
    set start [get_property [lindex [get_property $end points] 0] pin]
    set kind [expr {[get_property $start is_port] ? "port" : "register"}]
    lappend rows [list $extracted $estimate $name $kind]
  }
  close $channel
  if {[llength $rows] == 0} {
    error "no ends in $estimate_file"
  }
  set rows [lsort -real -index 0 $rows]
  set table [open $report_dir/estimate_loss.tsv w]
  puts $table "extracted_ps\testimate_ps\tend\tstart"
  foreach row $rows {
    puts $table [join $row "\t"]
  }
  close $table

  # The margin of the repair serves the ends between registers; the input
  # ports keep a margin of their own, so their ends are tabled apart.
  foreach kind {register port} {
    set kind_loss($kind) -1e9
    set counted($kind) 0
    foreach row $rows {
      if {[lindex $row 3] ne $kind || $counted($kind) >= 100} {
        continue
      }
      incr counted($kind)
      set kind_loss($kind) [expr {max($kind_loss($kind), [lindex $row 1] - [lindex $row 0])}]
    }
    puts $report [format "== the %d worst %s ends (by extracted hold) lose up to %.1f ps to extraction" \
      $counted($kind) $kind $kind_loss($kind)]
  }
  set losses {}
  foreach row $rows {
    lappend losses [expr {[lindex $row 1] - [lindex $row 0]}]
  }
  set losses [lsort -real $losses]
  set largest [lindex $losses end]
  set percentile [lindex $losses [expr {int(0.99 * ([llength $losses] - 1))}]]
  puts $report [format "== repair estimate against extraction: %d ends" [llength $rows]]
  puts $report [format "   over all %d ends: largest loss %.1f ps, 99th percentile %.1f ps, largest gain %.1f ps" \
    [llength $rows] $largest $percentile [expr {-[lindex $losses 0]}]]
  puts $report [format "  %10s %10s %8s  %-8s  %s" extracted estimate loss start end]
  foreach row [lrange $rows 0 19] {
    lassign $row extracted estimate name kind
    puts $report [format "  %10.1f %10.1f %8.1f  %-8s  %s" $extracted $estimate [expr {$estimate - $extracted}] $kind $name]
  }
  puts [format "hold estimate loss: %.1f ps over the %d worst register ends, %.1f ps over the %d worst port ends, %.1f ps over all" \
    $kind_loss(register) $counted(register) $kind_loss(port) $counted(port) $largest]
}
close $report
puts "hold report $report_dir/$corner.rpt, $buffers hold buffers"
