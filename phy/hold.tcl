source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
# The fast views alone, so that the constraints take the copies' latencies
# at this corner.
read_phy_libraries fast
read_db $phy_dir/2_tree.odb
set sdc_file $root_dir/phy/phy_func.sdc
read_constraints
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD REPAIR
# The top's wires from a neighbour to a copy are short, and the copy's eq
# and scan inputs want their data after the copy's own tree has clocked its
# port registers. The dfe6 trial missed hold there by 3.1 ps without this.
repair_timing -hold -hold_margin $phy_hold_margin
detailed_placement
check_placement -verbose

write_db $phy_dir/2_hold.odb
