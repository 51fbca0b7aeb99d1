# SCAN ORDER BY CLOCK BRANCH
# Once the tree stands, each chain keeps the flops that placement stitched into it and takes a new order.
# Flops behind one leaf gate form one run, and free flops one run for each leaf net of the tree, so that a
# link joins registers clocked together. Runs follow the chain's old path, north up the west half of its
# stripe and south down the east half; runs whose centres lie within scan_swap_distance along a band are
# taken later clock first, so that the link between them is launched after it is captured. A synchronizer's
# first stage stays just ahead of its second stage and never ends a chain. Spare flops are on no chain.

set block [ord::get_db_block]

proc order_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# The flop or input port that drives a net, through the buffers and
# inverters with which repair splits a flop's loads. Links are joined to the
# flop's own output again, so an inverter on the way drops out.
proc order_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

# First clock gate above a clock net, through buffers and inverters
proc order_gate_above {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc order_root_gate {inst} {
  return [regexp {^(g_region\[\d+\]\.)?u_gate_\w+\.u_icg$} [order_name $inst]]
}

# The run a flop belongs to: its leaf gate, or its leaf net when it is free
proc order_run {flop} {
  set net [[$flop findITerm CLK] getNet]
  set gate [order_gate_above $net]
  if {$gate ne "" && ![order_root_gate $gate]} {
    return "gate [order_name $gate]"
  }
  return "net [$net getName]"
}

proc order_latency {flop} {
  return [get_property [get_pins "[order_name $flop]/CLK"] arrival_max_rise]
}

# CHAINS AS STITCHED
set predecessors {}
set successors {}
set heads {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set scan_input [$inst findITerm SI]
  set source [order_source [$scan_input getNet]]
  lassign $source kind object
  if {$kind eq "port"} {
    dict set heads $object $inst
  } elseif {$kind eq "flop"} {
    dict set successors [$object getName] $inst
  }
}

set chains {}
for {set chain 0} {$chain < 9} {incr chain} {
  set port "scan_in\[$chain\]"
  if {![dict exists $heads $port]} {
    error "scan order: $port feeds no scan input"
  }
  set flop [dict get $heads $port]
  set head_net [[$flop findITerm SI] getNet]
  set flops {}
  while {1} {
    lappend flops $flop
    if {[llength $flops] > 20000} {
      error "scan order: chain $chain does not end"
    }
    if {![dict exists $successors [$flop getName]]} {
      break
    }
    set flop [dict get $successors [$flop getName]]
  }

  # The cell input that carries the chain's end towards scan_out. Only cells
  # that serve that path alone are passed; a cell whose input net has other
  # loads is functional, and its output is where the path takes off.
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set tail_pin ""
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [$out_net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set tail_pin [[$driver getInst] findITerm A]
    set out_net [$tail_pin getNet]
    set loads [llength [$out_net getBTerms]]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 1 || [[$out_net getFirstOutput] getInst] eq [lindex $flops end]} {
      break
    }
  }
  if {$tail_pin eq "" || [order_source $out_net] ne [list flop [lindex $flops end]]} {
    error "scan order: scan_out\[$chain\] is not driven from [order_name [lindex $flops end]]"
  }
  lappend chains [list $flops $head_net $tail_pin]
}

# Every scan flop but the spares must be on a chain
set on_chains 0
foreach entry $chains {
  incr on_chains [llength [lindex $entry 0]]
}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    incr scan_flops
  }
}
if {$on_chains != $scan_flops} {
  error "scan order: $on_chains flops on the chains, $scan_flops scan flops"
}

# NEW ORDER
proc order_serpentine {flops band_height direction} {
  set bands {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    dict lappend bands [expr {int(floor($y / $band_height))}] [list $flop $x]
  }
  set band_numbers [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} {
    set band_numbers [lreverse $band_numbers]
  }
  set order {}
  set east 1
  foreach band $band_numbers {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 0]
    }
    set east [expr {!$east}]
  }
  return $order
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set flop_band [expr {4 * $row_height}]
set run_band [dbu $scan_run_band]
set swap_distance [dbu $scan_swap_distance]

proc order_chain {flops flop_band run_band swap_distance} {
  # Runs with their centres and mean latency
  set runs {}
  foreach flop $flops {
    dict lappend runs [order_run $flop] $flop
  }
  set entries {}
  foreach run [dict keys $runs] {
    set members [dict get $runs $run]
    set sum_x 0.0
    set sum_y 0.0
    set sum_latency 0.0
    foreach flop $members {
      lassign [$flop getLocation] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set sum_latency [expr {$sum_latency + [order_latency $flop]}]
    }
    set count [llength $members]
    lappend entries [list $run [expr {$sum_x / $count}] [expr {$sum_y / $count}] [expr {$sum_latency / $count}] $members]
  }

  # West and east halves by the flops' count, up the west and down the east
  set entries [lsort -real -index 1 $entries]
  set half [expr {[llength $flops] / 2}]
  set west {}
  set east {}
  set counted 0
  foreach entry $entries {
    if {$counted < $half} {
      lappend west $entry
    } else {
      lappend east $entry
    }
    incr counted [llength [lindex $entry 4]]
  }

  set order {}
  foreach {half_entries direction} [list $west up $east down] {
    set bands {}
    foreach entry $half_entries {
      dict lappend bands [expr {int(floor([lindex $entry 2] / $run_band))}] $entry
    }
    set band_numbers [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
      set band_numbers [lreverse $band_numbers]
    }
    set eastward 1
    foreach band $band_numbers {
      set row [lsort -real -index 1 [dict get $bands $band]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      # Later clock first where two runs lie side by side
      for {set index 0} {$index + 1 < [llength $row]} {incr index} {
        set this [lindex $row $index]
        set next [lindex $row [expr {$index + 1}]]
        if {abs([lindex $next 1] - [lindex $this 1]) < $swap_distance && [lindex $next 3] > [lindex $this 3]} {
          lset row $index $next
          lset row [expr {$index + 1}] $this
        }
      }
      foreach entry $row {
        lappend order {*}[order_serpentine [lindex $entry 4] $flop_band $direction]
      }
      set eastward [expr {!$eastward}]
    }
  }

  # A synchronizer's first stage goes just ahead of its second
  set firsts {}
  foreach flop $order {
    if {[scan_first_stage $flop]} {
      lappend firsts $flop
    }
  }
  foreach first $firsts {
    set second [scan_second_stage $first]
    if {$second eq "" || [lsearch -exact $order $second] < 0} {
      continue
    }
    set at [lsearch -exact $order $first]
    set order [lreplace $order $at $at]
    set order [linsert $order [lsearch -exact $order $second] $first]
  }
  set last [expr {[llength $order] - 1}]
  if {[scan_first_stage [lindex $order $last]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![scan_first_stage [lindex $order $other]]} {
        break
      }
    }
    if {$other < 0} {
      error "scan order: a chain holds only synchronizer first stages"
    }
    set moved [lindex $order $other]
    lset order $other [lindex $order $last]
    lset order $last $moved
  }
  return [list $order [llength $entries]]
}

# First stage of a synchronizer, and the flop that it feeds
proc scan_first_stage {inst} {
  set name [$inst getName]
  expr {[regexp {(^|\.)stage1_q(\\?\[|\$|$)} $name] || [regexp {(^|\.)stage_q\\?\[0\\?\]} $name]}
}

proc scan_second_stage {first} {
  set nets [list [[$first findITerm QN] getNet]]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next_nets {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "D"} { return $inst }
        if {[regexp {^(BUF|INV|HB)} $master_name]} { lappend next_nets [[$inst findITerm Y] getNet] }
      }
    }
    set nets $next_nets
  }
  return ""
}

# RESTITCHING
proc order_output_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $qn connect $net
  }
  return $net
}

set total_runs 0
set later_links 0
for {set chain 0} {$chain < 9} {incr chain} {
  lassign [lindex $chains $chain] flops head_net tail_pin
  lassign [order_chain $flops $flop_band $run_band $swap_distance] order runs
  if {[llength $order] != [llength $flops]} {
    error "scan order: chain $chain lost flops"
  }
  incr total_runs $runs
  set previous_net $head_net
  set previous ""
  set later 0
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    if {$previous ne "" && [order_latency $flop] > [order_latency $previous] + 1.0} {
      incr later
    }
    set previous $flop
    set previous_net [order_output_net $flop]
  }
  $tail_pin disconnect
  $tail_pin connect $previous_net
  incr later_links $later
  puts [format "scan chain %d: %5d flops in %4d runs, %4d links to a clock over 1 ps later, %s to %s" $chain \
          [llength $order] $runs $later [order_name [lindex $order 0]] [order_name [lindex $order end]]]
}

# Buffers that fed only scan inputs drive nothing now and go
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
    set found 1
  }
}
puts "scan order: $total_runs runs on 9 chains, $later_links links to a later clock, $removed unloaded buffers removed"
