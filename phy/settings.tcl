source [file join [file dirname [info script]] .. flow settings.tcl]

# PATHS
set phy_dir [file normalize [setting_from_env PHY_DIR $root_dir/build/phy]]
set views_dir [file normalize [setting_from_env PHY_VIEWS $root_dir/build/handoff]]
set phy_netlist $phy_dir/phy_trial.v
set phy_top phy_trial
set copy_count 4

# COPY VIEWS
# The macro takes its name from its abstract, the one LEF of the views.
set copy_lef [glob -nocomplain -directory $views_dir *.lef]
if {[llength $copy_lef] != 1} {
  error "$views_dir holds [llength $copy_lef] LEF files, not the one abstract"
}
set channel [open $copy_lef]
set macros [regexp -all -inline -line {^MACRO (\S+)\s*$} [read $channel]]
close $channel
if {[llength $macros] != 2} {
  error "$copy_lef holds [expr {[llength $macros] / 2}] macros, not one"
}
set copy_master [lindex $macros 1]
set copy_libs [dict create slow $views_dir/${copy_master}_slow.lib fast $views_dir/${copy_master}_fast.lib]

# FLOORPLAN
# One row of copies from west to east, port 0 first, all R0. Each copy has
# the stand-in of its equalizer to the west and of its decoder to the east.
set phy_margin 2.16                   ;# pins and strap ends, on the rows and tracks
set standin_width 21.6
set standin_gap 2.16                  ;# between a stand-in and its copy
set channel_south 10.8                ;# clocks, resets, scan_en and scan hops
set channel_north 10.8                ;# ring hops, ring_clk and ring_rst_n
set copy_halo 1.08                    ;# rows cut around each copy
set copy_step 0.432                   ;# sites and M5 tracks
set copy_row_step 2.16                ;# row pairs and M4 tracks

# POWER GRID
# Rails and the M5 to M7 straps serve the cells in the channels. M8 stops at
# the copies, whose own M8 straps are their supply pins; M9 runs over them.
set top_m5_pitch 10.8
set top_m6_pitch 10.8
set top_m7_pitch 10.8
set top_strap_pitch 10.8              ;# M8 and M9, per net
set top_m9_width 3.2                   ;# M9 is the top's alone, over the copies too
set m89_cut_pitch 0.114

# SUPPLY AND BUMPS
# Fine-pitch bumps over the top in a square array, VDD and VSS alternating
# along rows and columns, on M9. Over the copies the only metal across the
# M9 straps is the copies' own M8, so the drop follows the bump pitch
# closely; the PHY trial record gives the figures.
set bump_pitch 50.0
set bump_size 25.0
set ir_voltage 0.7                    ;# TT, as the block's own static drop is judged
# Of the 2% static drop per rail, 1% is left to each copy (its own signed-off
# 0.66% with margin) and 1% to the top.
set ir_top_share_pct 1.0

# SHARED STEPS
proc read_phy_libraries {corner} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::copy_lef
  set libs [expr {$corner eq "slow" ? $::slow_libs : $::fast_libs}]
  foreach lib $libs {
    if {![string match *fakeram* $lib]} {
      read_liberty $lib
    }
  }
  read_liberty [dict get $::copy_libs $corner]
}

proc phy_report {name} {
  file mkdir $::phy_dir/reports
  return $::phy_dir/reports/$name
}

proc copy_inst {port} {
  set inst [[ord::get_db_block] findInst "u_port\\\[$port\\\]"]
  if {$inst eq "NULL"} {
    error "no copy u_port\[$port\] in the top"
  }
  return $inst
}

proc copy_pin_box {port pin} {
  set iterm [[copy_inst $port] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "copy u_port\[$port\] has no pin $pin"
  }
  set box [$iterm getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

# The latency of a copy's own tree behind its clock pin, {early late} in ps,
# as its view gives it. The clock report counts the top's tree as well,
# whether the clock is ideal or not, so the latency is taken as the
# difference of the report with and without the copies' own trees. The
# constraints call it.
proc clock_latency_range {clock args} {
  sta::redirect_string_begin
  report_clock_latency -clocks [get_clocks $clock] -digits 3 {*}$args
  set text [sta::redirect_string_end]
  set at [string first "rise -> rise" $text]
  if {$at < 0 || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency\s*$} [string range $text $at end] -> early late]} {
    puts $text
    error "no latency of $clock in the clock latency report"
  }
  return [list $early $late]
}

proc copy_clock_insertion {clock} {
  lassign [clock_latency_range $clock -include_internal_latency] early late
  lassign [clock_latency_range $clock] top_early top_late
  set early [expr {$early - $top_early}]
  set late [expr {$late - $top_late}]
  if {$early <= 0 || $late < $early} {
    error "latency of $clock behind the copies' pins reads $early to $late ps"
  }
  puts [format "%s: the copies' own trees add %.1f to %.1f ps" $clock $early $late]
  return [list $early $late]
}
