source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
read_phy_libraries slow
read_db $phy_dir/1_floorplan.odb
set sdc_file $root_dir/phy/phy_func.sdc
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
set block [ord::get_db_block]
estimate_parasitics -placement

# CLOCK TREES
# Four copy pins a clock, some 600 um apart. The tree balances the pin
# arrivals; each copy balances its own registers behind its pin.
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis {*}$cts_args
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# LONG NETS
# The resets, scan_en and the hops run hundreds of microns along the
# channels. scan_en is held by case analysis, under which the timer sees no
# slew, so it is repaired with the port free.
with_case_ports_free 0 {
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
}
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ROUTING
foreach {layers share} $route_adjustments {
  set_global_routing_layer_adjustment $layers $share
}
set overflow [global_route_overflow -congestion_iterations 100 -verbose]
puts "global route: overflow $overflow"
if {$overflow > 0} {
  error "global route overflows by $overflow tracks"
}
detailed_route -output_drc [phy_report 2_route_drc.rpt] -droute_end_iter $droute_iterations -verbose 0
set markers [marker_count [phy_report 2_route_drc.rpt]]
puts "detailed route: $markers markers"

# FILL
# Fill goes in before the database is written, so that the timing, the
# drop, the stream and the decks all read one layout.
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
write_db $phy_dir/2_route.odb
write_def $phy_dir/2_route.def
write_verilog $phy_dir/2_route.v

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $phy_dir/2_route.spef

# SUMMARY
set cells 0
set fills 0
set taps 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    incr fills
    continue
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    incr taps
    continue
  }
  incr cells
}
set wire 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set route [$net getWire]
  if {$route ne "NULL"} {
    set wire [expr {$wire + [$route getLength]}]
  }
}
set summary [open [phy_report 2_route_summary.rpt] w]
puts $summary "cells_added $cells"
puts $summary "tap_cells $taps"
puts $summary "fill_cells $fills"
puts $summary "global_route_overflow $overflow"
puts $summary "router_markers $markers"
puts $summary [format "signal_wire_um %.0f" [um $wire]]
close $summary
if {$markers > 0} {
  error "$markers router markers, listed in [phy_report 2_route_drc.rpt]"
}
