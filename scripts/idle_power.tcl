set platform_dir $::env(PLATFORM_DIR)
set lib_dir $platform_dir/lib/NLDM

# LAYOUT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram7_128x64.lef

# TYPICAL CORNER
foreach flavour {LVT SLVT RVT} {
  foreach kind {INVBUF_%_TT_nldm_220122.lib.gz SIMPLE_%_TT_nldm_211120.lib.gz AO_%_TT_nldm_211120.lib.gz
                OA_%_TT_nldm_211120.lib.gz SEQ_%_TT_nldm_220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list % $flavour] $kind]
  }
}
# The SRAM has a typical view only; its power is reported apart and left out of the ratio.
read_liberty $lib_dir/fakeram7_128x64.lib

read_def $::env(POWER_DEF)
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# Extracted once the layout is routed; at placement the wires are estimated from the layer RC.
if {$::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
}

# ACTIVITY AND POWER
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power
report_power -format json -digits 6 > $::env(POWER_REPORT).json
