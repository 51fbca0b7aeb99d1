source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set handoff_dir [setting_from_env HANDOFF_DIR $root_dir/build/handoff]
set corner [setting_from_env HANDOFF_CORNER slow]
file mkdir $handoff_dir

# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own. With both loaded, the fast
# view took the slow clock-to-output.
switch $corner {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  default {error "unknown corner $corner"}
}
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $sram_lef
foreach lib $libs {
  read_liberty $lib
}
read_db $flow_dir/6_final.odb
read_spef $flow_dir/6_final.spef

# CONSTRAINTS WITHOUT PORT DRIVERS
# The driving cell would be counted into every arc of the model, so the
# views are written from a copy of the constraints without it.
set source [open $sdc_file]
set copy [open $handoff_dir/dfe_views.sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set sdc_file $handoff_dir/dfe_views.sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIMING VIEW
write_timing_model -library_name dfe_$corner -cell_name $top_module $handoff_dir/dfe_$corner.lib

# VIEWS THAT HOLD FOR BOTH CORNERS
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/dfe.lef
  write_verilog $handoff_dir/dfe.v
  file copy -force $flow_dir/6_final.spef $handoff_dir/dfe.spef
  file copy -force $flow_dir/6_final.sdc $handoff_dir/dfe.sdc
}
