source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
read_corner_libraries
read_db $flow_dir/5_route.odb
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
global_connect
check_placement -verbose

# OUTPUTS
# The database and the DEF are written before extraction, which drops the
# router's patches.
write_db $flow_dir/6_final.odb
write_def $flow_dir/6_final.def
write_verilog $flow_dir/6_final.v

# PARASITICS
# ASAP7 has one set of extraction rules. The file is read for each corner on
# its own, since a single read left the fast corner's hold a few ps off.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $flow_dir/6_final.spef
}

# FUNCTIONAL MODE
# The port budgets count from the extracted clock arrival, so the
# constraints are read after the parasitics.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
write_sdc $flow_dir/6_final.sdc
report_mode_timing 6_final func

# SHIFT MODE
# The first named mode takes the place of the default one and drops its
# constraints, so the shift constraints are read into a clean mode.
set_mode shift
set sdc_file $shift_sdc_file
read_constraints
set_propagated_clock [all_clocks]
report_mode_timing 6_final shift

# SUMMARY
set summary [open [report_file 6_final_summary.rpt] w]
foreach mode {func shift} {
  foreach {key value} [dict get $mode_timing $mode] {
    puts $summary [format "%s_%s %.1f" $mode $key $value]
  }
}
puts $summary [stage_figures]
close $summary
