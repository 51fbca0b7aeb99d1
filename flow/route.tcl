source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
read_corner_libraries
read_db $flow_dir/4_cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# GLOBAL ROUTE
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
file delete [report_file 5_route_congestion.rpt]
set overflow [global_route_overflow -congestion_iterations 100 -congestion_report_file [report_file 5_route_congestion.rpt] -verbose]
puts "first global route: overflow $overflow"
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# REPAIR ON GLOBAL ROUTES
set locked_cells {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    lappend locked_cells [string map {\\ {}} [$inst getName]]
  }
}
set locked_cells [get_cells $locked_cells]
set_dont_touch $locked_cells
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
with_case_ports_free 0 {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
pad_port_hold
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
# Hold buffers land in the gaps beside their loads, which packs pins into
# the lane band; a site on each side keeps M2 free for pin access.
set_placement_padding -instances [get_cells -quiet hold*] -left 1 -right 1
detailed_placement
global_route -end_incremental
unset_dont_touch $locked_cells
check_placement -verbose

# JUDGEMENT AT GLOBAL ROUTE
# Detailed routing starts only on a clean global route with timing in reach.
# The incremental route prints no congestion table, so the repaired design is
# routed once more from scratch.
file delete [report_file 5_route_congestion.rpt]
set overflow [global_route_overflow -congestion_iterations 100 -congestion_report_file [report_file 5_route_congestion.rpt] -verbose]

# CONGESTED GCELLS
# The lane band's M2 runs close to its reserve, and a gcell can still
# overflow by a track once repair has added its cells. The movable cells in
# and around each such gcell get a site of padding on each side and are
# placed again, and the design is routed again; two rounds at most.
proc congested_boxes {file} {
  set boxes {}
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [list $x1 $y1 $x2 $y2]
    }
  }
  close $channel
  return $boxes
}

for {set round 1} {$overflow > 0 && $round <= 2} {incr round} {
  set boxes [congested_boxes [report_file 5_route_congestion.rpt]]
  if {[llength $boxes] == 0} {
    error "overflow $overflow with no congested gcell in the report"
  }
  set spread {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set area [$inst getBBox]
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      if {[$area xMax] > [dbu [expr {$x1 - 1.5}]] && [$area xMin] < [dbu [expr {$x2 + 1.5}]] &&
          [$area yMax] > [dbu [expr {$y1 - 1.5}]] && [$area yMin] < [dbu [expr {$y2 + 1.5}]]} {
        lappend spread [string map {\\ {}} [$inst getName]]
        break
      }
    }
  }
  set_placement_padding -instances [get_cells $spread] -left 1 -right 1
  set_dont_touch $locked_cells
  detailed_placement
  unset_dont_touch $locked_cells
  check_placement -verbose
  file delete [report_file 5_route_congestion.rpt]
  set overflow [global_route_overflow -congestion_iterations 100 -congestion_report_file [report_file 5_route_congestion.rpt] -verbose]
  puts "congestion round $round: [llength $spread] cells around [llength $boxes] gcells spread, overflow $overflow"
}

estimate_parasitics -global_routing
set wns [corner_slack slow max]
set whs [corner_slack fast min]
report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [report_file 5_groute_paths.rpt]
puts [format "global route: overflow %d tracks, setup %.1f ps, hold %.1f ps" $overflow $wns $whs]

# The hold slack of the ends near the margin as the repair sees them, against
# which the extracted layout's hold is compared.
set estimate [open [report_file 5_route_hold_estimate.rpt] w]
puts $estimate "# end, hold slack at the fast corner on global routes (ps)"
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max [expr {$hold_margin + 20}]] {
  puts $estimate [format "%s %.2f" [get_full_name [get_property $end endpoint]] [sta::time_sta_ui [$end slack]]]
}
close $estimate
if {$overflow > 0 || $wns < $groute_wns_bar || $whs < $groute_whs_bar} {
  error "global route not fit for detailed routing (overflow $overflow, setup $wns ps, hold $whs ps)"
}

# DETAILED ROUTE
detailed_route -output_drc [report_file 5_route_drc.rpt] -droute_end_iter $droute_iterations -verbose 1
set violations [marker_count [report_file 5_route_drc.rpt]]
puts "detailed route: $violations violations"

# ANTENNAS
# The technology LEF has no antenna rules, so this finds nothing unless the
# LEF changes.
set antennas [check_antennas -report_file [report_file 5_route_antenna.rpt]]
puts "antenna check: $antennas nets"

# REPORTS
estimate_parasitics -global_routing
set summary [open [report_file 5_route_summary.rpt] w]
puts $summary [format "setup_wns_ps %.1f\nsetup_tns_ps %.1f\nhold_wns_ps %.1f\nhold_tns_ps %.1f" \
  [corner_slack slow max] [corner_tns slow max] [corner_slack fast min] [corner_tns fast min]]
puts $summary "overflow $overflow\nrouter_violations $violations\nantenna_nets $antennas"
puts $summary [stage_figures]
close $summary

write_db $flow_dir/5_route.odb
if {$violations > 0} {
  error "$violations routing violations left (reports/5_route_drc.rpt)"
}
