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

write_db $phy_dir/2_tree.odb
