source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
# The top's own cells take their power from the timer at the slow corner,
# with the input activity of the block's grid sizing.
read_phy_libraries slow
read_db $phy_dir/2_route.odb
read_spef $phy_dir/2_route.spef
set sdc_file $root_dir/phy/phy_func.sdc
read_constraints
set_propagated_clock [all_clocks]
set_power_activity -input -activity $input_activity
set block [ord::get_db_block]

# COPY POWER
# The copies' views carry no power, so each copy is given the block's
# full-load power from its power report.
set power_file [setting_from_env PHY_FULL_POWER $views_dir/${copy_master}_power_full.json]
set channel [open $power_file]
set text [read $channel]
close $channel
if {![regexp {"Total"\s*:\s*\{[^\}]*"total"\s*:\s*([0-9.eE+-]+)} $text -> copy_power] ||
    ![regexp {"Macro"\s*:\s*\{[^\}]*"total"\s*:\s*([0-9.eE+-]+)} $text -> sram_power]} {
  error "no total power in $power_file"
}
puts [format "copy power %.2f mW from %s, of which %.2f mW in the SRAMs" \
  [expr {$copy_power * 1e3}] $power_file [expr {$sram_power * 1e3}]]
for {set port 0} {$port < $copy_count} {incr port} {
  set_pdnsim_inst_power -inst [[copy_inst $port] getName] -power $copy_power
}
report_power > [phy_report 4_ir_power.rpt]

# BUMPS
# A square array centred on the die (PHY_BUMP_SHIFT moves it), VDD where
# the row and column indices add up to an even number and VSS elsewhere. A
# bump whose square reaches past the die feeds the straps under its part
# inside.
set bump_pitch [setting_from_env PHY_BUMP_PITCH $bump_pitch]
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set columns [expr {int(floor($die_width / $bump_pitch)) + 1}]
set rows [expr {int(floor($die_height / $bump_pitch)) + 1}]
lassign [setting_from_env PHY_BUMP_SHIFT {0 0}] shift_x shift_y
set x0 [expr {($die_width - ($columns - 1) * $bump_pitch) / 2 + $shift_x}]
set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2 + $shift_y}]
foreach net {VDD VSS} {
  dict set bump_count $net 0
  dict set bump_file $net [open [phy_report 4_ir_bumps_$net.csv] w]
}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set net [expr {($row + $column) % 2 == 0 ? "VDD" : "VSS"}]
    set voltage [expr {$net eq "VDD" ? $ir_voltage : 0.0}]
    puts [dict get $bump_file $net] [format "%.3f, %.3f, %.1f, %.3f" \
      [expr {$x0 + $column * $bump_pitch}] [expr {$y0 + $row * $bump_pitch}] $bump_size $voltage]
    dict incr bump_count $net
  }
}
foreach net {VDD VSS} {
  close [dict get $bump_file $net]
  if {[dict get $bump_count $net] == 0} {
    error "no $net bump over the die at a pitch of $bump_pitch um"
  }
}
puts [format "bumps at %.0f um, %d columns by %d rows: %d VDD, %d VSS" $bump_pitch $columns $rows \
  [dict get $bump_count VDD] [dict get $bump_count VSS]]

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage $ir_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set drops {}
foreach net {VDD VSS} {
  sta::redirect_string_begin
  set failed [catch {analyze_power_grid -net $net -vsrc [phy_report 4_ir_bumps_$net.csv] \
                       -error_file [phy_report 4_ir_grid_$net.rpt] \
                       -voltage_file [phy_report 4_ir_voltage_$net.csv]} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error "static analysis of $net: $message"
  }
  if {![regexp -line {Worstcase IR drop\s*:\s*([0-9.eE+-]+)\s*(m?V)} $text -> drop unit]} {
    error "no worst-case drop of $net in the analysis output"
  }
  if {$unit eq "V"} {
    set drop [expr {$drop * 1e3}]
  }
  dict set drops $net $drop
}

# SUMMARY
set summary [open [phy_report 4_ir_summary.rpt] w]
puts $summary [format "copy_power_mw %.2f" [expr {$copy_power * 1e3}]]
puts $summary [format "copy_sram_power_mw %.2f" [expr {$sram_power * 1e3}]]
puts $summary [format "supply_v %.2f" $ir_voltage]
puts $summary [format "bump_pitch_um %.0f" $bump_pitch]
puts $summary [format "bump_shift_um %.1f %.1f" $shift_x $shift_y]
puts $summary "bumps_per_net [dict get $bump_count VDD] [dict get $bump_count VSS]"
dict for {net drop} $drops {
  puts $summary [format "%s_drop_mv %.2f" $net $drop]
  puts $summary [format "%s_drop_pct %.3f" $net [expr {100.0 * $drop / ($ir_voltage * 1e3)}]]
}
close $summary
dict for {net drop} $drops {
  if {100.0 * $drop / ($ir_voltage * 1e3) > $ir_top_share_pct} {
    error [format "%s drops %.2f mV, over the top's share of %.1f%%" $net $drop $ir_top_share_pct]
  }
}
