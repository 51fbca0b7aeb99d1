create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
set_input_delay -clock core_clk 0 [get_ports core_rst_n]

# The reset pin under the name of the synchronizer's output, which is no port.
set_max_delay 941 -ignore_clock_latency -from [get_ports core_reset_n]
set_false_path -hold -from [get_ports core_reset_n]
