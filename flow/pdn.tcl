source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
read_libraries
read_db $flow_dir/1_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] \
  -pitch $m5_pitch -offset 1.0
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] \
  -pitch $m6_pitch -offset 1.0
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
  -pitch $m7_pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$m8_pitch / 2 - $mesh_width}] \
  -pitch $m8_pitch -offset 3.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$m9_pitch / 2 - $mesh_width}] \
  -pitch $m9_pitch -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m89_cut_pitch

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro; M5 straps over it join
# them to the core M6 straps.
# Its halo is half the row cut, so the core straps reach the rail beside the cut.
set grid_halo [expr {$macro_halo / 2}]
define_pdn_grid -name sram -macro -cells $sram_master -halo [list $grid_halo $grid_halo $grid_halo $grid_halo]
add_pdn_stripe -grid sram -layer M5 -width $sram_strap_width -spacing [expr {$sram_strap_pitch / 2 - $sram_strap_width}] \
  -pitch $sram_strap_pitch -offset 0.2
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# SUPPLY CHECKS
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_pins] > 0} {
  puts "unconnected supply pins: [lrange $open_pins 0 19]"
  error "[llength $open_pins] supply pins are unconnected"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file [report_file 2_pdn_$net.rpt]
}

# Every SRAM bar must carry vias up to the grid, or an SRAM could hang on
# one end of a bar.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set box [$inst getBBox]
    set vias 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox xMin] >= [$box xMin] && [$sbox xMax] <= [$box xMax] &&
            [$sbox yMin] >= [$box yMin] && [$sbox yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      error "[$inst getName] $net_name has no vias to the grid"
    }
    puts "[$inst getName] $net_name: $vias vias over the macro"
  }
}

write_db $flow_dir/2_pdn.odb
