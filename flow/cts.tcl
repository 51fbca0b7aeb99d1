source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
read_corner_libraries
read_db $flow_dir/3_place.odb
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off before the tree
# and hung on their own tile's register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set gate [[[$pin getNet] getFirstOutput] getInst]
  dict set sram_clocks [$inst getName] $gate
  $pin disconnect
}
puts "[dict size $sram_clocks] SRAM clock pins taken off their nets"

# PORT BUFFERS
# Every switching port gets a buffer of its own. scan_en is held by case
# analysis and is left out, and repair_design below gives it its tree.
buffer_ports -inputs -outputs

# TREE
set_wire_rc -clock -layer $clock_wire_layer
puts "clock tree options: [expr {[llength $cts_args] ? $cts_args : {none}}]"
clock_tree_synthesis {*}$cts_args

# TRUNK
# The way from the core_clk pin to a root clock gate, traced back from the gate.
set gate [lindex [dict values $sram_clocks] 0]
set trunk [list "[plain_name $gate] ([um [lindex [$gate getLocation] 0]], [um [lindex [$gate getLocation] 1]])"]
set net [[$gate findITerm CLK] getNet]
while {[$net getFirstOutput] ne "NULL"} {
  set driver [[$net getFirstOutput] getInst]
  set trunk [linsert $trunk 0 "[[$driver getMaster] getName] ([um [lindex [$driver getLocation] 0]], [um [lindex [$driver getLocation] 1]])"]
  set net [[$driver findITerm A] getNet]
}
puts "core_clk trunk: [join $trunk { > }]"

# SRAMS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own, the size of the leaf buffer nearest to
# it and fed from the same net, so that it is clocked with the registers of
# that leaf. Its pin load (25 fF) would slow the leaf itself.
proc clock_leaves {gate} {
  set leaves {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"} {
        if {$net ni $leaves} {
          lappend leaves $net
        }
      } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $leaves
}

set sram_buffers 0
dict for {name gate} $sram_clocks {
  set sram [$block findInst $name]
  set pin [$sram findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach leaf [clock_leaves $gate] {
    set driver [[$leaf getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $driver
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register tree below [plain_name $gate] for $name"
  }
  set feed [[$best findITerm A] getNet]
  $pin connect $feed
  insert_buffer -buffer_cell [[$best getMaster] getName] -load_pins [list "[plain_name $sram]/clk"] \
    -buffer_name sram_clock -net_name sram_clock]
  incr sram_buffers
  puts "[plain_name $sram] clocked beside [plain_name $best], [um $best_distance] um from its pin"
}

detailed_placement

# TIMING AFTER THE TREE
# Port budgets count from the mean clock arrival, which exists only now.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# SCAN ORDER
source $root_dir/flow/scan_order.tcl
estimate_parasitics -placement

# REPAIR
# The locked cells are the lane slices, the port registers and the centre
# cluster. Repair must not resize or move them.
set locked_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend locked_cells [plain_name $inst]
  }
}
set locked_cells [get_cells $locked_cells]
set_dont_touch $locked_cells
repair_timing -setup -setup_margin $setup_margin
# The scan_en tree from placement was left with a BUFx2 driving 51 SE pins
# (405 ps of slew at the slow corner after routing).
with_case_ports_free 0 {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}

# The floorplan keeps the hold channels in front of the SRAM pins free for
# these buffers, and they must be opened first.
set channel_blockages 0
foreach sram [dict keys $sram_clocks] {
  set box [[$block findInst $sram] getBBox]
  set pin_x 0
  set pins 0
  foreach iterm [[$block findInst $sram] getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found x y
      set pin_x [expr {$pin_x + $x}]
      incr pins
    }
  }
  set pin_x [expr {$pin_x / $pins}]
  set reach [dbu [expr {$macro_halo + $hold_channel}]]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set llx [expr {[$box xMin] - $reach}]
    set urx [$box xMin]
  } else {
    set llx [$box xMax]
    set urx [expr {[$box xMax] + $reach}]
  }
  set lly [expr {[$box yMin] - [dbu $macro_halo]}]
  set ury [expr {[$box yMax] + [dbu $macro_halo]}]
  foreach blockage [$block getBlockages] {
    set area [$blockage getBBox]
    # A row that straddles the halo's edge carries a blockage that reaches
    # past it, so rows are matched by overlap in y.
    if {[$area xMin] >= $llx && [$area xMax] <= $urx && [$area yMax] > $lly && [$area yMin] < $ury} {
      odb::dbBlockage_destroy $blockage
      incr channel_blockages
    }
  }
}
puts "$channel_blockages hold channel blockages lifted"
pad_port_hold
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
# Hold buffers land in the gaps beside their loads, which packs pins into
# the lane band; a site on each side keeps M2 free for pin access.
set_placement_padding -instances [get_cells -quiet hold*] -left 1 -right 1

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
unset_dont_touch $locked_cells

# REPORTS
estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [report_file 4_cts_paths.rpt]
set summary [open [report_file 4_cts_summary.rpt] w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
  [corner_slack slow max] [corner_tns slow max] [corner_slack fast min] [corner_tns fast min]]
puts $summary "sram_clock_buffers $sram_buffers\nchannel_blockages_lifted $channel_blockages"
puts $summary [stage_figures]
close $summary

write_db $flow_dir/4_cts.odb
