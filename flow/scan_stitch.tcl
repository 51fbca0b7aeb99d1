# SCAN CHAINS
# Nine chains, stitched by location after the first global placement: chains 0 to 7 hold the core_clk flops
# (free and gated branches alike) in eight column stripes of equal count, chain 8 the ring_clk flops. Each
# chain runs north up the west half of its stripe and back south down the east half, so that both of its
# ends lie near the scan pins on the south edge. SDFH has QN only, so every chain inverts at each stage.
# A synchronizer's first stage is stitched straight into its own second stage and never ends a chain.

set block [ord::get_db_block]
set db [ord::get_db]
set core_chains 8
set band_height [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Clock source of a net, through buffers, inverters and clock gates
proc scan_clock_source {net} {
  global scan_clock_of_net
  set start [$net getName]
  if {[info exists scan_clock_of_net($start)]} { return $scan_clock_of_net($start) }
  set source ""
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
    }
    if {$source ne ""} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  set scan_clock_of_net($start) $source
  return $source
}

# First stage of a synchronizer (dfe_sync stage1_q, dfe_reset_sync stage_q[0]); no chain may end on one
proc scan_first_stage {inst} {
  set name [$inst getName]
  expr {[regexp {(^|\.)stage1_q(\\?\[|\$|$)} $name] || [regexp {(^|\.)stage_q\\?\[0\\?\]} $name]}
}

# The flop whose D a synchronizer's first stage drives, through buffers and inverters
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

# Serpentine in bands of a few rows: up the flops in ascending bands, or down in descending ones
proc scan_serpentine {flops band_height direction} {
  set bands {}
  foreach flop $flops {
    lassign $flop inst x y
    dict lappend bands [expr {int(floor($y / $band_height))}] $flop
  }
  set order {}
  set band_numbers [lsort -integer [dict keys $bands]]
  if {$direction eq "down"} { set band_numbers [lreverse $band_numbers] }
  set east 1
  foreach band $band_numbers {
    set row [lsort -integer -index 1 [dict get $bands $band]]
    if {!$east} { set row [lreverse $row] }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# One chain's order from its flops: up the west half, down the east half
proc scan_chain_order {flops band_height} {
  set by_x [lsort -integer -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set west [lrange $by_x 0 [expr {$half - 1}]]
  set east [lrange $by_x $half end]
  set order [lmap flop [concat [scan_serpentine $west $band_height up] [scan_serpentine $east $band_height down]] {
    lindex $flop 0
  }]

  # A synchronizer's first stage goes just ahead of its second, so that in shift too it feeds that flop alone
  set firsts {}
  foreach inst $order {
    if {[scan_first_stage $inst]} { lappend firsts $inst }
  }
  foreach first $firsts {
    set second [scan_second_stage $first]
    if {$second eq "" || [lsearch -exact $order $second] < 0} continue
    set at [lsearch -exact $order $first]
    set order [lreplace $order $at $at]
    set order [linsert $order [lsearch -exact $order $second] $first]
  }

  # Any first stage still at the end is swapped with the nearest earlier flop
  set last [expr {[llength $order] - 1}]
  if {[scan_first_stage [lindex $order $last]]} {
    for {set other [expr {$last - 1}]} {$other >= 0} {incr other -1} {
      if {![scan_first_stage [lindex $order $other]]} break
    }
    if {$other < 0} { error "scan stitching: a chain holds only synchronizer first stages" }
    set moved [lindex $order $other]
    lset order $other [lindex $order $last]
    lset order $last $moved
  }
  return $order
}

# QN net of a flop, made if the flop drives nothing
proc scan_output_net {flop} {
  set qn [$flop findITerm QN]
  set net [$qn getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $qn connect $net
  }
  return $net
}

# FLOPS BY CLOCK
set core_flops {}
set ring_flops {}
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  if {![string match SDFH* $master_name]} continue
  if {![$inst isPlaced]} { error "scan stitching: [$inst getName] is not placed" }
  lassign [$inst getLocation] x y
  set flop [list $inst $x $y]
  set clock [scan_clock_source [[$inst findITerm CLK] getNet]]
  switch -- $clock {
    core_clk { lappend core_flops $flop }
    ring_clk { lappend ring_flops $flop }
    default { lappend refused "[$inst getName] (clock '$clock')" }
  }
}
if {[llength $refused]} {
  error "scan stitching: [llength $refused] flops fit no chain: [lrange $refused 0 9]"
}
if {[llength $core_flops] < $core_chains || ![llength $ring_flops]} {
  error "scan stitching: [llength $core_flops] core_clk and [llength $ring_flops] ring_clk flops are too few"
}

# CHAINS
# Core stripes by count along x, so that the eight lengths differ by one at most
set chains {}
set by_x [lsort -integer -index 1 $core_flops]
set total [llength $by_x]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [scan_chain_order [lrange $by_x $first $last] $band_height]
}
lappend chains [scan_chain_order $ring_flops $band_height]

# STITCHING
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set flops [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL"} { error "scan stitching: scan_in\[$chain\] or scan_out\[$chain\] is missing" }

  set previous_net [$in_port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $previous_net
  }
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [scan_output_net $flop]
  }

  # The RTL ties scan_out low through a buffer; that buffer now carries the chain's end.
  set out_net [$out_port getNet]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $out_port connect $out_net
  }
  set driver [$out_net getFirstOutput]
  set tie_net "NULL"
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer_input [[$driver getInst] findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous_net
  } else {
    if {$driver ne "NULL"} {
      set tie_net $out_net
      $driver disconnect
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $previous_net
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[[lindex $flops end] getLocation]
    $buffer setPlacementStatus PLACED
  }

  # Remove the tie cell once nothing reads it
  if {$tie_net ne "NULL" && [$tie_net getBTermCount] == 0} {
    set readers 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} { incr readers }
    }
    if {!$readers} {
      foreach iterm [$tie_net getITerms] {
        set tie [$iterm getInst]
        if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
      }
      odb::dbNet_destroy $tie_net
    }
  }

  set clock [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  puts [format "scan chain %d: %-8s %5d flops, %s to %s" $chain $clock [llength $flops] \
          [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
