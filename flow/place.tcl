source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
read_libraries
read_db $flow_dir/2_pdn.odb
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# MIDDLE BAND
# The ring node and the tracker are held in a patch at the top of the lane
# band, next to the ring pins. The placer keeps other cells out of a region
# that holds cells, so the patch is sized for these two units alone. Its box
# is found before the slices, which must keep out of it.
set block [ord::get_db_block]
set members {}
set member_area 0
foreach inst [$block getInsts] {
  if {[regexp {^u_(ring|rls)\.} [string map {\\ {}} [$inst getName]]] && [$inst getPlacementStatus] ni {LOCKED FIRM FIXED}} {
    lappend members $inst
    set member_area [expr {$member_area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  }
}
set patch_height [dbu $ring_patch_height]
set patch_width [expr {round($member_area / $ring_patch_density / $patch_height)}]
set sram_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_height [[$inst getMaster] getHeight]
  }
}
set patch_mid_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
set patch_ury [expr {[[$block getCoreArea] yMax] - $sram_height - [dbu $macro_halo]}]
set patch_box [list [expr {$patch_mid_x - $patch_width / 2}] [expr {$patch_ury - $patch_height}] \
  [expr {$patch_mid_x + $patch_width / 2}] $patch_ury]

# SLICES
source $root_dir/flow/slices.tcl

set middle [odb::dbRegion_create $block middle_band]
$middle setRegionType INCLUSIVE
odb::dbBox_create $middle {*}$patch_box
set middle_group [odb::dbGroup_create $middle middle_band]
foreach inst $members {
  $middle_group addInst $inst
}
puts "[llength $members] cells of the ring node and the tracker held in a patch of [um $patch_width] x [um $patch_height] um"

# GLOBAL PLACEMENT
global_placement -timing_driven -skip_io -density $place_density
source $scan_stitch_script
source $root_dir/flow/spares.tcl
check_endpoints

# REPAIR
estimate_parasitics -placement
set_dont_touch $slice_cells
repair_design
set scan_enable_loads [llength [get_pins -of_objects [get_nets -of_objects [get_ports scan_en]] -filter "direction == input"]]
puts "scan_en drives $scan_enable_loads pins after repair"
report_worst_slack -max -digits 1
# The state before timing repair is kept, to table what the netlist itself gives.
write_db $flow_dir/3_place_unrepaired.odb
repair_timing -setup -setup_margin 0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
unset_dont_touch $slice_cells

# TIMING
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 \
  -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [report_file 3_place_paths.rpt]
report_checks -path_delay max -sort_by_slack -group_path_count 50 -endpoint_path_count 1 \
  -format end -digits 1 > [report_file 3_place_ends.rpt]
set gate_enables [get_pins -hierarchical */ENA -filter "direction == input"]
report_checks -path_delay max -to $gate_enables -group_path_count 10 -endpoint_path_count 1 \
  -format end -digits 1 > [report_file 3_place_gates.rpt]
report_worst_slack -max -digits 1
report_tns -digits 1
report_design_area
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set scan_flops [llength [get_cells -hierarchical -filter "ref_name =~ SDFH*"]]
set timing [open [report_file 3_place_summary.rpt] w]
puts $timing [format "wns_ps %.1f\ntns_ps %.1f\nwns_bar_ps %.1f\nscan_flops %d\nclock_gates %d\nscan_en_loads %d" \
  $wns $tns $wns_bar_ps $scan_flops [llength $gate_enables] $scan_enable_loads]
close $timing
if {$wns < $wns_bar_ps} {
  puts "worst slack $wns ps is below the placement bar of $wns_bar_ps ps"
}

# POWER GRID ESTIMATE
# Static drop from the placed cells at the slow corner, with every SRAM at
# its sign-off power and the supply fed over the M9 straps.
set_power_activity -input -activity $input_activity
report_power > [report_file 3_place_power.rpt]
foreach sram [get_cells -hierarchical -filter "ref_name == $sram_master"] {
  set_pdnsim_inst_power -inst [get_full_name $sram] -power $sram_power
}
set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -source_type STRAPS -voltage_file [report_file 3_place_ir_$net.csv]
}

# OUTPUTS
write_db $flow_dir/3_place.odb
write_def $flow_dir/3_place.def
write_verilog $flow_dir/3_place.v
