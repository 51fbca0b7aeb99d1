# FLOORPLAN
# Outline of the compact derivative: 85% of the die of dfe (15,734.7 um2) at
# 1.5:1, rounded as the freeze rule rounds (doc/floorplan.rst). The die is
# 141.696 x 94.500 um, 13,390.3 um2. The utilization is that of the patched
# copy's synthesized netlist on this core, reported and not a rule.
set frozen_core_size {137.376 90.180}
set frozen_cell_area 6323.6
set frozen_sram_area 1444.6
set core_utilization 0.627

# PLACEMENT
# The band between the SRAM rows is 44.8 um against 52.9 um in dfe. The
# columns are centred below the ring node patch, so that the partial-sum
# column keeps 7 um of rows above and below it (doc/floorplan.rst).
set slice_centre below_patch

# At the first global route the columns on every row left 9 gcell edges
# over capacity, horizontal and beside the sample and partial-sum columns
# (runs/compact.rst). The registers go on every other row, as in dfe6, and a
# stack of more than 34 is split in two side by side: columns of 30, 34 and
# 25 registers, 16.2, 18.4 and 13.5 um tall.
set slice_row_pitch 2
set slice_column_limit 34

# The movable cells fill 66.2% of the free core at placement, against 53.7%
# in dfe. The density keeps dfe's headroom over that fill (0.62 / 0.537).
set place_density 0.76

# REPAIR
# Layout c-3 signed off, but its four-copy trial missed hold at FF by 10.8 ps
# at scan_in and 2.8 ps at eq, where c-2 held +2.0 ps with the same lead. The
# input ports are therefore held 15 ps more than in dfe.
set port_hold_margin 35
# The routed layout is expected near 73%, so repair stops adding cells at
# 80% of the core, and hold repair may add up to 5% of the instances
# (about 2,500 buffers, against 1,330 in dfe).
lappend hold_repair_args -max_buffer_percent 5 -max_utilization 80
