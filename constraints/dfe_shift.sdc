source /opt/signoff/sdc.tcl

# CLOCKS
# Shift runs core_clk at 100 MHz. The functional period of the speed grade, in ps, still bounds the reset and
# crossing paths below, since the layout is the same in both modes.
if {![info exists ::env(CORE_PERIOD_PS)] || ![string is double -strict $::env(CORE_PERIOD_PS)]} {
  error "CORE_PERIOD_PS must give the functional core clock period in ps"
}
set core_period $::env(CORE_PERIOD_PS)
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE
# Shift mode holds scan_en high: every flop takes SI and every clock gate is held open by its test enable.
set_case_analysis 1 [get_ports scan_en]

# PORT DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays get twice the margin of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# CORE_CLK: SCAN CHAINS 0 TO 7
set core_edge [at_mean_arrival core_clk]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core_edge -max 3000 $core_scan_in
set_input_delay {*}$core_edge -min 0 $core_scan_in
set_output_delay {*}$core_edge -max 3000 $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# CORE_CLK: EQUALIZER AND DECISIONS
set_input_delay {*}$core_edge -max 375 [get_ports eq_*]
set_input_delay {*}$core_edge -min 0 [get_ports eq_*]
set_output_delay {*}$core_edge -max 425 [get_ports dec_*]
set_output_delay {*}$core_edge -min 0 [get_ports dec_*]

# RING_CLK: SCAN CHAIN 8
set ring_edge [at_mean_arrival ring_clk]
set_input_delay {*}$ring_edge -max 3000 [get_ports {scan_in[8]}]
set_input_delay {*}$ring_edge -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 3000 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0 [get_ports {scan_out[8]}]

# RING_CLK: RING WORDS
set_input_delay {*}$ring_edge -max 5000 [get_ports ring_in_*]
set_input_delay {*}$ring_edge -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_edge -max 5000 [get_ports ring_out_*]
set_output_delay {*}$ring_edge -min 0 [get_ports ring_out_*]

# RESETS
# The input delays only anchor the reset paths to a clock; the bounds below replace them.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock ring_clk 0 [get_ports ring_rst_n]
# core_rst_n asserts at any time, through the synchronizer's AND gate into every reset core flop and the hold
# terms of the ring node's core-side handshake registers. The functional bound of one core period is kept.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# An asserted pin has no hold time to meet. Release comes from the synchronizer's second stage, and its first stage samples the pin itself.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n as core_rst_n, bounded by one ring_clk period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports ring_rst_n]
# As for core_rst_n, release is timed from the synchronizer's second stage.
set_false_path -hold -from [get_ports ring_rst_n]

# CROSSINGS BETWEEN CORE_CLK AND RING_CLK
# The clocks stay asynchronous in shift, and no chain crosses between them. The capture paths of the ring
# node's handshake keep their functional bound of one core_clk period, since the layout is the same.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Hold has no meaning between edges of unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
# The same bound holds towards the ring side.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Hold has no meaning between edges of unrelated clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
