proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set platform_dir [setting PLATFORM_DIR $env(FLOW_HOME)/platforms/asap7]
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set out_dir [setting SYNTH_DIR build/synth]
set threads [setting TOOL_THREADS 4]
set rtl_files [setting SYNTH_RTL ""]
set sdc_file [setting SYNTH_SDC constraints/dfe_func.sdc]
# LVT alone meets the clock; SYNTH_FLAVOURS="L SL" frees SLVT for late paths should a later stage need it
set flavours [setting SYNTH_FLAVOURS L]
set effort [setting SYNTH_EFFORT medium]

if {$rtl_files eq ""} { error "SYNTH_RTL names no source" }
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# The first library sets the units (ps, fF); the SRAM view is in ns and pF, so it comes last.
set kinds {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
           OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib}
foreach flavour $flavours {
  set tag [dict get {L LVT SL SLVT R RVT} $flavour]
  foreach kind $kinds {
    read_liberty $lib_dir/asap7sc7p5t_[format $kind $tag]
  }
}
# The port driver of the constraints is an RVT buffer; it is read for that alone.
if {"R" ni $flavours} {
  read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram7_128x64.lib

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach flavour $flavours {
  read_lef $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $lef_dir/fakeram7_128x64.lef

# CELLS
# The platform's small and fractional sizes stay out, as in the layout.
set barred {*x1p*_ASAP7* *xp*_ASAP7*}
# Every flop must have a scan twin (DFFHQN to SDFH), and scan flops come only with the scan stage.
lappend barred DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* SDF*
# Clock gates come only from the RTL, which instantiates ICGx1.
lappend barred ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
set_dont_use $barred

# DESIGN
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
# Macros of the design description, such as the derivative's region count
set defines {}
foreach define [setting SYNTH_DEFINES ""] { lappend defines -define $define }
read_rtl -top dfe {*}$defines {*}$rtl_files
link_design dfe

# The root clock gates stay as instantiated.
set_dont_touch [get_cells -hierarchical *u_icg]

read_sdc -read_dir /opt/signoff $sdc_file

# SYNTHESIS
# Register paths are built 5% short of the clock, for the scan flops' setup and what placement loses.
set late_margin [setting SYNTH_LATE_MARGIN 0.05]
if {$late_margin > 0} { set_layout_estimate -figures [list derate $late_margin] }
file delete -force $out_dir/stages
synthesize -effort $effort -stages $out_dir/stages

# RESULTS
write_netlist $out_dir/dfe.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_checks -path_count 5 > $out_dir/paths.rpt
report_self_check > $out_dir/self_check.rpt

# Cell counts by kind and threshold flavour
set counts [dict create all 0 area 0.0 sram 0 buffer 0 inverter 0 tie 0 flop 0 clock_gate 0 L 0 SL 0 R 0]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  dict incr counts all
  dict set counts area [expr {[dict get $counts area] + [get_property $cell area]}]
  if {[string match fakeram* $master]} { dict incr counts sram; continue }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} { dict incr counts $flavour }
  if {[string match BUF* $master]} { dict incr counts buffer }
  if {[string match INV* $master]} { dict incr counts inverter }
  if {[string match TIE* $master]} { dict incr counts tie }
  if {[string match DFF* $master]} { dict incr counts flop }
  if {[string match ICG* $master]} { dict incr counts clock_gate }
}
set standard [expr {[dict get $counts all] - [dict get $counts sram]}]
set logic [expr {$standard - [dict get $counts buffer] - [dict get $counts tie]}]
set slvt_share [expr {$standard ? 100.0 * [dict get $counts SL] / $standard : 0.0}]
set summary [open $out_dir/counts.rpt w]
puts $summary "flavours $flavours"
puts $summary "cells [dict get $counts all]"
puts $summary "standard_cells $standard"
puts $summary "logic_cells $logic"
puts $summary "srams [dict get $counts sram]"
puts $summary "flops [dict get $counts flop]"
puts $summary "clock_gates [dict get $counts clock_gate]"
puts $summary "buffers [dict get $counts buffer]"
puts $summary "inverters [dict get $counts inverter]"
puts $summary "ties [dict get $counts tie]"
puts $summary "lvt_cells [dict get $counts L]"
puts $summary "slvt_cells [dict get $counts SL]"
puts $summary [format "slvt_share_pct %.1f" $slvt_share]
puts $summary [format "area_um2 %.1f" [dict get $counts area]]
puts $summary [format "worst_slack_ps %.1f" [worst_slack -max]]
close $summary
