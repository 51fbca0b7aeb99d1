source [file join [file dirname [info script]] .. flow settings.tcl]
set_thread_count $thread_count

# SESSION
set database [setting_from_env SLACK_DB $flow_dir/3_place.odb]
set report [setting_from_env SLACK_REPORT $flow_dir/reports/slack_classes.rpt]
if {![file isfile $database]} {
  error "missing file: $database"
}
set side max
set check setup

# SLOW CORNER, PLACEMENT ESTIMATE
read_libraries
read_db $database
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    incr placed
  }
}
if {$placed == 0} {
  error "$database holds no placed cell"
}

# CLOCKS
# A database from the clock tree stage on has its tree, and the port budgets
# then count from the mean arrival at the registers.
set has_tree [regexp {^[4-9]_} [file tail $database]]
if {$has_tree} {
  set ::clock_tree_built 1
}
read_constraints
if {$has_tree} {
  set_propagated_clock [all_clocks]
}
estimate_parasitics -placement

source [file join [file dirname [info script]] timing_paths.tcl]

# NEGATIVE SLACK BY CLASS
set ends [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1000000 -endpoint_path_count 1]
if {[llength $ends] == 0} {
  error "no setup paths in $database"
}
set counts {}
set failing {}
set total {}
set worst {}
foreach end $ends {
  set class [path_class $end]
  dict incr counts $class
  set slack [get_property $end slack]
  if {![dict exists $worst $class]} {
    dict set worst $class $end
  }
  if {$slack < 0} {
    dict incr failing $class
    dict set total $class [expr {[expr {[dict exists $total $class] ? [dict get $total $class] : 0.0}] + $slack}]
  }
}

file mkdir [file dirname $report]
set channel [open $report w]
puts $channel "Setup at the slow corner by class, $database"
puts $channel "clocks [expr {$has_tree ? {propagated} : {ideal}}], parasitics from the placement, core_clk period [get_property [get_clocks core_clk] period] ps"
puts $channel ""
puts $channel [format "%-24s %9s %9s %11s %9s  %s" class endpoints negative "TNS ps" "worst ps" "worst endpoint"]
set all_failing 0
foreach class $class_order {
  if {![dict exists $counts $class]} {
    continue
  }
  set end [dict get $worst $class]
  set count [expr {[dict exists $failing $class] ? [dict get $failing $class] : 0}]
  incr all_failing $count
  puts $channel [format "%-24s %9d %9d %11.1f %9.1f  %s" $class [dict get $counts $class] $count \
                   [expr {[dict exists $total $class] ? [dict get $total $class] : 0.0}] \
                   [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}
puts $channel ""
puts $channel "negative endpoints $all_failing"
puts $channel ""

# WORST PATH OF EACH CLASS, STAGE BY STAGE
foreach class $class_order {
  if {![dict exists $worst $class]} {
    continue
  }
  puts $channel "== $class"
  puts $channel [path_text [dict get $worst $class]]
}
close $channel
puts "slack classes: $all_failing negative endpoints, report $report"
