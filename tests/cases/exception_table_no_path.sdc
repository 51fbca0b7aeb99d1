create_clock -name core_clk -period 941 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
set_output_delay -clock core_clk -max 425 [get_ports dec_*]
set_output_delay -clock core_clk -min 0 [get_ports dec_*]

# The decision outputs are launched by core_clk only, so a bound from ring_clk to them matches no path.
set_max_delay 941 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_ports dec_*]
