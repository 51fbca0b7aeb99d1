# PATHS
set root_dir [file normalize [file join [file dirname [info script]] ..]]
proc setting_from_env {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
set flow_dir [setting_from_env FLOW_DIR $root_dir/build/flow]
set netlist_file [setting_from_env FLOW_NETLIST $root_dir/build/synth/dfe.v]
set sdc_file [setting_from_env FLOW_SDC $root_dir/constraints/dfe_func.sdc]
set scan_insert_script [setting_from_env FLOW_SCAN_INSERT $root_dir/flow/scan_insert.tcl]
set scan_stitch_script [setting_from_env FLOW_SCAN_STITCH $root_dir/flow/scan_stitch.tcl]
set platform_dir [setting_from_env PLATFORM_DIR [setting_from_env FLOW_HOME /opt/orfs/flow]/platforms/asap7]
set top_module dfe

# LIBRARIES
set thread_count [setting_from_env TOOL_THREADS 4]
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set sram_master fakeram7_128x64
set sram_lef $platform_dir/lef/$sram_master.lef
set slow_libs {}
foreach vt {L SL R} {
  foreach family {AO_${vt}VT_SS_nldm_211120.lib.gz INVBUF_${vt}VT_SS_nldm_220122.lib.gz
                  OA_${vt}VT_SS_nldm_211120.lib.gz SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
                  SEQ_${vt}VT_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[subst $family]
  }
}
lappend slow_libs $platform_dir/lib/NLDM/$sram_master.lib
set rc_script $platform_dir/setRC.tcl

# Repair inserts and resizes to LVT cells only, so an SLVT cell that it
# resizes comes back as LVT. RVT is loaded for the port driver of the
# constraints.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R *_ASAP7_75t_SL DFFHQx4* DFFL* ICG*}

# FLOORPLAN
set core_utilization 0.54
set die_aspect 1.5
set core_margin 2.16                  ;# 8 rows, on the M4 and M5 tracks

# Outline frozen at RTL freeze: 54% of 6,458.5 um2 of cells and 1,444.6 um2
# of SRAMs as synthesized at four regions (doc/floorplan.rst). The die is
# 153.360 x 102.600 um, 15,734.7 um2.
set frozen_core_size {149.040 98.280}
set frozen_cell_area 6458.5
set frozen_sram_area 1444.6
set site_name asap7sc7p5t
set row_height 0.27
set core_height_step 0.54             ;# two rows, so the rails pair up
set core_width_step 0.432             ;# sites and M5 tracks
set macro_track_step 0.048            ;# M4 pitch
set sram_instance_pattern {g_region\[(\d+)\]\.u_region\.u_sram\.u_macro}
set macro_halo 1.08
set hold_channel 4.32                 ;# about five BUFx2 per SRAM input at the fast corner
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# PINS
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_keepout 4.0

# POWER GRID
# Pitches are per net; doc/floorplan.rst derives them from the first power estimate.
set rail_width 0.018
set m5_width 0.12
set m5_pitch 3.24
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set mesh_width 1.6
set m8_pitch 10.8
set m67_cut_pitch 0.078
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3
set sram_strap_width 0.12
set sram_strap_pitch 2.16
set supply_voltage 0.7
set sram_power 0.003                  ;# watts, as the sign-off limits count it
set input_activity 0.2

# PLACEMENT
set signal_layers M2-M7                ;# M1 is left to the cells
set clock_layers M4-M7
set place_density 0.62
set slice_tolerance 2.0
set slice_row_pitch 1
set slice_centre band                  ;# or below_patch, see flow/slices.tcl
set slice_margin_x 12.0               ;# input and output stages at the west and east ends
set centre_cluster_width 6.0
set ring_patch_height 12.0            ;# ring node and tracker, at the top of the lane band
set ring_patch_density 0.5
set slice_groups {sample_delay_q partial_q corrected_q corrected_e9_q decision_q reliability_q error_sign_q}
set slice_columns {{sample_delay_q} {partial_q} {corrected_q corrected_e9_q decision_q reliability_q error_sign_q}}
set slice_column_limit 0               ;# registers in one column; 0 for no limit
set wns_bar_ps -47

# SPARE CELLS
# Twelve cells a group, for gate, adder and register fixes. doc/floorplan.rst
# gives the count and the places.
set spare_masters {INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
                   AO22x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L AO221x1_ASAP7_75t_L XOR2x1_ASAP7_75t_L
                   FAx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L}
set spare_groups_region 4
set spare_groups_lane 2
set spare_groups_ring 2
set spare_groups_other 1

# SHARED STEPS
proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

# A pattern in the constraints that matches nothing is only a warning in the
# timer, so the object queries are wrapped for the read and the stage fails.
proc read_constraints {} {
  set ::unmatched_constraints {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::flow_plain_$command
    proc ::$command {args} [format {
      set found [uplevel 1 [list ::flow_plain_%1$s {*}$args]]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        lappend ::unmatched_constraints [list %1$s {*}$args]
      }
      return $found
    } $command]
  }
  read_sdc $::sdc_file
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::flow_plain_$command ::$command
  }
  if {[llength $::unmatched_constraints] > 0} {
    foreach query $::unmatched_constraints {
      puts "constraint matches nothing: $query"
    }
    error "[llength $::unmatched_constraints] constraint queries match nothing"
  }
  source $::rc_script
  set_layer_rc -layer M8 -resistance $::m8_resistance
  set_layer_rc -layer M9 -resistance $::m9_resistance
}

# The repair's margin serves the paths between registers. The input ports
# keep the hold of release 1.3 (port_hold_margin), because a PHY top clocks
# its neighbours with the copy's earliest registers (the PHY trial's model),
# well ahead of the mean arrival that the constraints count from, and that
# margin is all a copy keeps against them. The eq inputs take eq_hold_lead
# more where a derivative sets one. Hold repair asks the ports for the
# difference as a lower input delay; sign-off's constraints stay as they are.
proc pad_port_hold {} {
  set lead [expr {$::port_hold_margin - $::hold_margin}]
  foreach name {core_edge ring_edge} {
    if {![info exists ::$name]} {
      error "the constraints set no $name for the input ports"
    }
  }
  set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
  set_input_delay {*}$::core_edge -min [expr {-($lead + $::eq_hold_lead)}] [get_ports eq_*]
  set_input_delay {*}$::core_edge -min [expr {-$lead}] $core_scan_in
  set_input_delay {*}$::ring_edge -min [expr {-$lead}] [get_ports {ring_in_* scan_in[8]}]
  puts [format "input ports held to %.1f ps more hold than the registers, eq inputs to %.1f ps more" \
    $lead [expr {$lead + $::eq_hold_lead}]]
}

# Spare flops have their clock pin tied low, so they are the only unclocked
# registers allowed. Any other line of the check fails the stage.
proc check_endpoints {} {
  sta::redirect_string_begin
  set clean [check_setup -verbose -unconstrained_endpoints -no_clock -loops]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$clean} {
    return
  }
  set section other
  set problems 0
  set spares 0
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^Warning: There (are|is) \d+ unclocked register/latch pins?\.$} $line]} {
      set section unclocked
    } elseif {$section eq "unclocked" && [regexp {^  (spare_\S+)/CLK$} $line -> name] && [spare_clock_tied $name]} {
      incr spares
    } else {
      set section other
      incr problems
    }
  }
  if {$problems > 0 || $spares == 0} {
    error "unconstrained endpoints, unclocked registers or loops (listed above)"
  }
  puts "endpoint check: clean but for $spares spare flops with their clock tied low"
}

proc spare_clock_tied {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc report_file {name} {
  file mkdir $::flow_dir/reports
  return $::flow_dir/reports/$name
}

# CLOCK TREE
# The SRAM has one view, which serves both corners.
set fast_libs {}
foreach lib $slow_libs {
  lappend fast_libs [string map {_SS_ _FF_} $lib]
}
set clock_wire_layer M5
set clock_max_skew 30                 ;# ps
set setup_margin 0
set slew_margin 10                    ;# percent of the Liberty limits
set cap_margin 10
# Hold is repaired on estimated parasitics, and only the ends that miss the
# margin are repaired. Aimed at 4 ps, the ends that the repair left near it
# lost up to 10.2 ps to extraction (runs/hold_scan.rst), so the margin
# between registers stays at 10 ps.
set hold_margin 10                    ;# ps at the fast corner, between registers
# Release 1.3's repair also padded the ends that met its margin, and held the
# input ports about 10 ps over it. Without that padding the four-copy trial's
# hold fell from +9.5 to +0.5 ps at eq and to -2.5 ps at scan_in in dfe
# (runs/hold_scan.rst), so the ports are asked for that much explicitly.
set port_hold_margin 20               ;# ps at the fast corner, at the input ports; see pad_port_hold
set eq_hold_lead 0                    ;# ps, see pad_port_hold
set clock_root_loads 4                ;# cells on a clock pin once the tree is built
set scan_run_band 10.8                ;# um, bands in which the runs of a chain are ordered
set scan_swap_distance 5.0            ;# um along a band, within which the later run goes first
set clock_skew_limit 40               ;# ps between register latencies, at each corner

# ROUTING
set route_signal_layers M2-M7          ;# M1 is left to the cells
set route_clock_layers M4-M7
set route_adjustments {M2 0.25 M3 0.2 M4-M7 0.0}
set groute_wns_bar -15                ;# ps at the slow corner, before detailed routing
set groute_whs_bar -5                 ;# ps at the fast corner
set droute_iterations 64

# ECO
set eco_setup_margin 10               ;# ps at the slow corner
set eco_hold_margin 12                ;# ps at the fast corner

# FINAL
# Fillers only: decaps placed after routing can break the spacing to wires.
set fill_cells {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# TWO CORNERS
proc read_corner_libraries {} {
  define_corners slow fast
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
}

# The detailed router writes one "violation type" line a marker.
proc marker_count {file} {
  if {![file exists $file]} {
    error "no report $file"
  }
  set count 0
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# The global router writes its congestion report only where there is
# overflow, so the total is read from its final table instead.
proc global_route_overflow {args} {
  sta::redirect_string_begin
  set failed [catch {global_route {*}$args} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$failed} {
    error $message
  }
  set table [string first "Final congestion report" $text]
  if {$table < 0 || ![regexp -line {^Total\s.*\s(\d+)\s*$} [string range $text $table end] -> overflow]} {
    error "no final congestion table in the global route output"
  }
  return $overflow
}

# TIMING BY CORNER
# Setup is judged at the slow corner and hold at the fast one, in ps.
set shift_sdc_file [setting_from_env FLOW_SHIFT_SDC $root_dir/constraints/dfe_shift.sdc]

proc corner_slack {corner side} {
  set ends [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1]
  if {[llength $ends] == 0} {
    error "no $side paths at the $corner corner"
  }
  set worst 1e30
  foreach end $ends {
    set worst [expr {min($worst, [sta::time_sta_ui [$end slack]])}]
  }
  return $worst
}

proc corner_tns {corner side} {
  set total 0.0
  foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                 -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
  }
  return $total
}

proc report_mode_timing {stage mode} {
  report_checks -path_delay max -scenes slow -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [report_file ${stage}_${mode}_setup.rpt]
  report_checks -path_delay min -scenes fast -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [report_file ${stage}_${mode}_hold.rpt]
  with_case_ports_free [dict get $::case_values $mode] {
    report_check_types -violators -max_slew -max_capacitance -max_fanout > [report_file ${stage}_${mode}_limits.rpt]
  }
  set violated 0
  set channel [open [report_file ${stage}_${mode}_limits.rpt]]
  while {[gets $channel line] >= 0} {
    if {[string match "*(VIOLATED)*" $line]} {
      incr violated
    }
  }
  close $channel
  set figures [list setup_wns_ps [corner_slack slow max] setup_tns_ps [corner_tns slow max] \
                 hold_wns_ps [corner_slack fast min] hold_tns_ps [corner_tns fast min] limit_violations $violated]
  dict set ::mode_timing $mode $figures
  puts "$mode: [join $figures { }]"
}

# Cells without fill and taps, and utilization as the placer counts it.
proc stage_figures {} {
  set block [ord::get_db_block]
  set cells 0
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match "FILLER*" [$master getName]] ||
        [string match "DECAP*" [$master getName]]} {
      if {[$master getType] eq "CORE_WELLTAP"} {
        set area [expr {$area + $size}]
      }
      continue
    }
    incr cells
    set area [expr {$area + $size}]
  }
  set core [$block getCoreArea]
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  return [format "cells %d\nutilization_pct %.1f" $cells $utilization]
}

# The timer gives no slew on a net held by case analysis, but sign-off holds
# the scan_en tree to the slew limits all the same. Limits are repaired and
# reported with the port free for that while, and then held at the mode's
# value again.
set case_ports {scan_en}
set case_values {func 0 shift 1}
proc with_case_ports_free {value body} {
  unset_case_analysis [get_ports $::case_ports]
  set failed [catch {uplevel 1 $body} message options]
  set_case_analysis $value [get_ports $::case_ports]
  return -options $options $message
}

# ROUTER HOOKS
# Options that OpenROAD lacks stand in the file that FLOW_HOOKS names.
set cts_args {}
set hold_repair_args {}
set hooks_file [setting_from_env FLOW_HOOKS ""]
if {$hooks_file ne ""} {
  source $hooks_file
}

# DERIVATIVE
# A derivative takes every setting above but for the few that the files
# named by the build change.
foreach derivative_file [setting_from_env FLOW_DERIVATIVE_SETTINGS ""] {
  source $derivative_file
}
