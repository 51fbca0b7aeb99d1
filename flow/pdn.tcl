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
# The mesh ends on M8, whose straps are the block's supply pins. M9 is left
# to the top, whose straps cross the block and drop vias onto them, because
# a top grid cannot join M9 pins of a macro on its own layer.
define_pdn_grid -name core -pins M8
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
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m67_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}

# SRAM GRID
# The SRAM supply pins are M4 bars across the macro, and M5 straps over it
# join them to the core M6 straps. The grid halo is half the row cut, so the
# core straps still reach the rail beside the cut.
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

# Every M4 supply bar of every SRAM must carry a via to the M5 straps.
proc placed_box {inst box} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  set llx [$box xMin]
  set urx [$box xMax]
  set lly [$box yMin]
  set ury [$box yMax]
  switch [$inst getOrient] {
    R0 { return [list [expr {$x + $llx}] [expr {$y + $lly}] [expr {$x + $urx}] [expr {$y + $ury}]] }
    MY { return [list [expr {$x + $width - $urx}] [expr {$y + $lly}] [expr {$x + $width - $llx}] [expr {$y + $ury}]] }
    MX { return [list [expr {$x + $llx}] [expr {$y + $height - $ury}] [expr {$x + $urx}] [expr {$y + $height - $lly}]] }
    R180 { return [list [expr {$x + $width - $urx}] [expr {$y + $height - $ury}] [expr {$x + $width - $llx}] [expr {$y + $height - $lly}]] }
  }
  error "[$inst getName] has an orientation the supply check does not know"
}

foreach net_name {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      if {[[$via getBottomLayer] getName] eq "M4"} {
        lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set bars 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          lassign [placed_box $inst $shape] llx lly urx ury
          set joined 0
          foreach via $vias {
            lassign $via vllx vlly vurx vury
            if {$vllx < $urx && $llx < $vurx && $vlly < $ury && $lly < $vury} {
              set joined 1
              break
            }
          }
          if {!$joined} {
            error "[$inst getName] $net_name bar at ([um $llx], [um $lly]) has no via to the grid"
          }
          incr bars
        }
      }
    }
    if {$bars == 0} {
      error "[$inst getName] has no $net_name pin"
    }
    puts "[$inst getName] $net_name: all $bars bars joined to the grid"
  }
}

write_db $flow_dir/2_pdn.odb
