source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
read_libraries
read_db $flow_dir/2_pdn.odb
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLICES
source $root_dir/flow/slices.tcl

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_io -density $place_density
source $scan_stitch_script
check_endpoints

# REPAIR
estimate_parasitics -placement
set_dont_touch $slice_cells
repair_design
set scan_enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]]
puts "scan_en drives $scan_enable_loads pins after repair"
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
unset_dont_touch $slice_cells

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > [report_file 3_place_paths.rpt]
report_checks -path_delay max -group_path_count 40 -format end > [report_file 3_place_ends.rpt]
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set timing [open [report_file 3_place_summary.rpt] w]
puts $timing [format "wns_ps %.1f\ntns_ps %.1f\nscan_en_loads %d" \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] $scan_enable_loads]
close $timing

# OUTPUTS
write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
