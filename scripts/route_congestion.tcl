source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# DESIGN
set database [setting_from_env CONGESTION_DB $flow_dir/4_cts.odb]
set out [setting_from_env CONGESTION_OUT $flow_dir/congestion]
set adjustments [setting_from_env CONGESTION_ADJUST $route_adjustments]
read_corner_libraries
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# The same route as the routing stage's first, at the adjustments given.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layers share} $adjustments {
  set_global_routing_layer_adjustment $layers $share
}
file delete $out.rpt
set overflow [global_route_overflow -congestion_iterations 100 -congestion_report_file $out.rpt -verbose]
write_guides $out.guide
puts "global route at {$adjustments}: overflow $overflow"
set channel [open $out.overflow w]
puts $channel $overflow
close $channel
