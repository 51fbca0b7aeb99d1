source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set handoff_dir [setting_from_env HANDOFF_DIR $root_dir/build/handoff]
set session [setting_from_env HANDOFF_SESSION slow]
file mkdir $handoff_dir

# NAME OF THE VIEWS
# The layout's top module is dfe in every configuration. A derivative is
# handed off under a name of its own, which every view takes at write-out.
set view_name [setting_from_env HANDOFF_NAME $top_module]
if {![regexp {^[A-Za-z][A-Za-z0-9_]*$} $view_name]} {
  error "hand-off name $view_name is no plain identifier"
}
set renamed [expr {$view_name ne $top_module}]

# Writes target from source with each pattern, which must match exactly one
# line, replaced. Views of the top module's own name are copied untouched.
proc rename_view {source target patterns} {
  if {!$::renamed} {
    if {$source ne $target} {
      file copy -force $source $target
    }
    return
  }
  set channel [open $source]
  fconfigure $channel -translation binary
  set text [read $channel]
  close $channel
  foreach {pattern replacement} $patterns {
    set count [regexp -all -line -- $pattern $text]
    if {$count != 1} {
      error "$source: $count lines match $pattern, not one"
    }
    regsub -line -- $pattern $text $replacement text
  }
  set channel [open $target w]
  fconfigure $channel -translation binary
  puts -nonewline $channel $text
  close $channel
  puts "$target: named $::view_name"
}

# LIBRARIES
# Each timing view is written in a session of its own corner. With both
# loaded, the fast view took the slow clock-to-output. The constraints of
# both modes are written with both corners loaded, as in the final stage,
# so that their reference pins are those of the signed-off timing.
switch $session {
  slow {set libs $slow_libs}
  fast {set libs $fast_libs}
  modes {}
  default {error "unknown hand-off session $session"}
}
if {$session eq "modes"} {
  read_corner_libraries
} else {
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $sram_lef
  foreach lib $libs {
    read_liberty $lib
  }
}
read_db $flow_dir/6_final.odb
set block [ord::get_db_block]

# CONSTRAINTS OF EACH MODE
# The clock arrivals behind the port budgets are resolved into reference
# pins, so the files need no helper of the sign-off machine. The driving
# cell is written without its library, which names the slow corner and
# would not load beside the fast libraries.
proc write_mode_constraints {mode} {
  set file $::handoff_dir/${::view_name}_$mode.sdc
  write_sdc $file
  set channel [open $file]
  set text [read $channel]
  close $channel
  regsub -all -line {^(set_driving_cell) -library \S+ } $text {\1 } text
  if {[regsub -line "^current_design $::top_module\$" $text "current_design $::view_name" text] != 1} {
    error "$file sets no current design $::top_module"
  }
  set channel [open $file w]
  puts -nonewline $channel $text
  close $channel
}

if {$session eq "modes"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $flow_dir/6_final.spef
  }
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
  write_mode_constraints func

  # The first named mode replaces the default one, so shift starts clean.
  set_mode shift
  set sdc_file $shift_sdc_file
  read_constraints
  set_propagated_clock [all_clocks]
  write_mode_constraints shift
  exit
}

# PARASITICS
# The kit has one set of extraction rules, so the one extraction of the
# final stage serves both corners. Each corner gets a copy under its name.
read_spef $flow_dir/6_final.spef
rename_view $flow_dir/6_final.spef $handoff_dir/${view_name}_$session.spef \
  [list "^\\*DESIGN \"$top_module\"\$" "*DESIGN \"$view_name\""]

# CONSTRAINTS WITHOUT PORT DRIVERS
# A driving cell can be counted into every arc of a model, so the views are
# written from a copy of the constraints without it.
set source [open $sdc_file]
set copy [open $handoff_dir/${view_name}_views.sdc w]
while {[gets $source line] >= 0} {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $copy $line
  }
}
close $source
close $copy
set sdc_file $handoff_dir/${view_name}_views.sdc
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# TIMING VIEW
# The model's area is that of its cells. The top places the whole die, so
# the area is set to the die's.
set view $handoff_dir/${view_name}_$session.lib
write_timing_model -library_name ${view_name}_$session -cell_name $view_name $view
set die [$block getDieArea]
set die_area [format %.3f [expr {[um [$die dx]] * [um [$die dy]]}]]
set channel [open $view]
set text [read $channel]
close $channel
set cell_start [string first "cell (\"$view_name\")" $text]
if {$cell_start < 0 || ![regexp -start $cell_start -indices {area : [0-9.]+;} $text where]} {
  error "no area of cell $view_name in $view"
}
set text [string replace $text {*}$where "area : $die_area;"]
set channel [open $view w]
puts -nonewline $channel $text
close $channel
puts "$view: area $die_area um2, the die"

# VIEWS THAT HOLD FOR BOTH CORNERS
# The abstract, the netlist and the DEF are written under the top module's
# name and renamed in place. A renamed macro also carries its DEF.
if {$session eq "slow"} {
  set lef $handoff_dir/$view_name.lef
  write_abstract_lef -bloat_occupied_layers $lef
  rename_view $lef $lef [list "^MACRO $top_module\$" "MACRO $view_name" \
                              "^(\\s*FOREIGN) $top_module " "\\1 $view_name " \
                              "^END $top_module\$" "END $view_name"]
  set netlist $handoff_dir/$view_name.v
  write_verilog $netlist
  rename_view $netlist $netlist [list "^module $top_module \\(" "module $view_name ("]
  if {$renamed} {
    rename_view $flow_dir/6_final.def $handoff_dir/$view_name.def [list "^DESIGN $top_module ;\$" "DESIGN $view_name ;"]
  }
}
