source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
read_corner_libraries
read_db $flow_dir/6_final.odb
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set block [ord::get_db_block]
set before [list [corner_slack slow max] [corner_slack fast min]]
puts [format "before the ECO: setup %.1f ps, hold %.1f ps" {*}$before]

# STATE BEFORE THE EDITS
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set nets_before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# REPAIR
# Only new and resized cells may move: the others are locked for the
# legalizer and released after it.
global_route -start_incremental
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
      [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# TOUCHED NETS
# A net is rerouted when its pins changed or one of its cells moved, turned
# or changed size.
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] ||
      [dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    dict set moved $name 1
  }
}
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      if {[dict exists $moved [[$iterm getInst] getName]]} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr touched
  }
}
puts "[dict size $moved] cells new, moved or resized; $touched nets to route again"
if {[dict size $moved] == 0} {
  error "the ECO changed nothing, so no new layout is written"
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -output_drc [report_file 7_eco_drc.rpt] -droute_end_iter $droute_iterations -verbose 1
set violations [marker_count [report_file 7_eco_drc.rpt]]
set antennas [check_antennas -report_file [report_file 7_eco_antenna.rpt]]

# FILL AND OUTPUTS
filler_placement $fill_cells
global_connect
check_placement -verbose
write_db $flow_dir/7_eco.odb
write_def $flow_dir/7_eco.def
write_verilog $flow_dir/7_eco.v
write_sdc $flow_dir/7_eco.sdc
if {$violations > 0} {
  error "$violations routing violations left after the ECO (reports/7_eco_drc.rpt)"
}

# TIMING
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/7_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/7_eco.spef
}
report_mode_timing 7_eco func
set summary [open [report_file 7_eco_summary.rpt] w]
puts $summary [format "before_setup_wns_ps %.1f\nbefore_hold_wns_ps %.1f" {*}$before]
foreach {key value} [dict get $mode_timing func] {
  puts $summary [format "%s %.1f" $key $value]
}
puts $summary "changed_cells [dict size $moved]\nrerouted_nets $touched\nrouter_violations $violations\nantenna_nets $antennas"
puts $summary [stage_figures]
close $summary
