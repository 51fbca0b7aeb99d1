# FLOORPLAN
# Outline frozen at RTL freeze: 54% of 9,494.2 um2 of cells and 2,166.9 um2
# of SRAMs as synthesized at six regions (doc/floorplan.rst). The die is
# 185.328 x 123.660 um, 22,917.7 um2.
set frozen_core_size {181.008 119.340}
set frozen_cell_area 9494.2
set frozen_sram_area 2166.9

# PLACEMENT
# Six regions put 102 partial-sum registers in each lane's column, against 68
# at four, and 612 region-sum nets into the band. A stack of more than 68
# registers is split into the north and the south tiles' halves side by side,
# and the registers go on every other row, so that the cells beside a column
# reach their pins over the free rows (runs/route_congestion_dfe6.rst).
set slice_column_limit 68
set slice_row_pitch 2

# REPAIR
# The leaf clock gates deepen the tree, and the four-copy trial's equalizer,
# clocked with the copy's earliest registers, missed hold at the eq pins by
# 3.1 ps (runs/power.rst). The eq inputs get 15 ps more hold in repair.
set eq_hold_lead 15
# Layout dfe6-14's trial missed hold at FF by 2.4 ps at scan_in with the
# lead of dfe, so every input port is held 10 ps more.
set port_hold_margin 30
