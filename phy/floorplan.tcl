source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
read_phy_libraries slow
read_verilog $phy_netlist
link_design $phy_top
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $copy_master]
set copy_width [um [$master getWidth]]
set copy_height [um [$master getHeight]]

# OUTLINE
set slot_width [expr {$copy_width + 2 * ($standin_gap + $standin_width)}]
set die_width [expr {2 * $phy_margin + $copy_count * $slot_width}]
set copy_y [expr {$phy_margin + $channel_south}]
set die_height [expr {$copy_y + $copy_height + $channel_north + $phy_margin}]
initialize_floorplan -site $site_name -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $phy_margin $phy_margin [expr {$die_width - $phy_margin}] [expr {$die_height - $phy_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "die %.3f x %.3f um, %d slots of %.3f um" $die_width $die_height $copy_count $slot_width]

# COPIES
proc on_step {value step} {
  set ratio [expr {$value / $step}]
  return [expr {abs($ratio - round($ratio)) < 1e-6}]
}

set copy_boxes {}
for {set port 0} {$port < $copy_count} {incr port} {
  set inst [copy_inst $port]
  set x [expr {$phy_margin + $port * $slot_width + $standin_width + $standin_gap}]
  if {![on_step $x $copy_step] || ![on_step $copy_y $copy_row_step]} {
    error "copy $port at ($x, $copy_y) is off the site and track steps"
  }
  place_macro -macro_name [$inst getName] -location [list $x $copy_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  lappend copy_boxes [list $x $copy_y [expr {$x + $copy_width}] [expr {$copy_y + $copy_height}]]
}

# MACRO LEGALITY
# Only R0 and MX keep the equalizer pins west. Each pin group is found on
# its own edge of the placed copy.
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
proc pin_edge {port pin} {
  lassign [copy_pin_box $port $pin] llx lly urx ury
  lassign [lindex $::copy_boxes $port] cllx clly curx cury
  set tolerance 0.2
  if {abs($llx - $cllx) < $tolerance} { return west }
  if {abs($urx - $curx) < $tolerance} { return east }
  if {abs($ury - $cury) < $tolerance} { return north }
  if {abs($lly - $clly) < $tolerance} { return south }
  return inside
}
for {set port 0} {$port < $copy_count} {incr port} {
  set inst [copy_inst $port]
  set box [$inst getBBox]
  set problems {}
  if {[$inst getOrient] ni {R0 MX}} {
    lappend problems "orientation [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "off the manufacturing grid"
  }
  set ring_north [expr {[$inst getOrient] eq "R0" ? "north" : "south"}]
  set test_south [expr {[$inst getOrient] eq "R0" ? "south" : "north"}]
  foreach {pin side} [list eq_valid west dec_valid east ring_in_valid $ring_north ring_out_valid $ring_north \
                        ring_clk $ring_north core_clk $test_south {scan_in[0]} $test_south] {
    if {[pin_edge $port $pin] ne $side} {
      lappend problems "$pin on the [pin_edge $port $pin] edge, not $side"
    }
  }
  for {set other 0} {$other < $copy_count} {incr other} {
    set obox [[copy_inst $other] getBBox]
    if {$other != $port && [$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "overlaps copy $other"
    }
  }
  if {[llength $problems] > 0} {
    error "illegal placement of copy $port: [join $problems {, }]"
  }
  puts [format "copy %d: (%.3f, %.3f) %s" $port [um [$box xMin]] [um [$box yMin]] [$inst getOrient]]
}

# STAND-INS
# The equalizer and the decoder of each port are placement blockages the
# height of the copy, with their pins on the edge that faces it.
set standins {}
foreach box $copy_boxes {
  lassign $box llx lly urx ury
  set west_edge [expr {$llx - $standin_gap}]
  set east_edge [expr {$urx + $standin_gap}]
  create_blockage -region [list [expr {$west_edge - $standin_width}] $lly $west_edge $ury]
  create_blockage -region [list $east_edge $lly [expr {$east_edge + $standin_width}] $ury]
  lappend standins [list $west_edge $east_edge]
}

# ROWS
# The top's cells stand in the north and south channels only. Rows across
# the band of the copies and stand-ins are removed, with a halo.
set band_lly [dbu [expr {$copy_y - $copy_halo}]]
set band_ury [dbu [expr {$copy_y + $copy_height + $copy_halo}]]
set removed 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $band_lly && [$box yMin] < $band_ury} {
    odb::dbRow_destroy $row
    incr removed
  }
}
puts "$removed rows removed across the copies, [llength [$block getRows]] left in the channels"

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master

# STAND-IN PINS
# Each pin faces its copy pin on the same M4 track, at the stand-in edge.
set pin_length 0.084
set pin_width 0.024
for {set port 0} {$port < $copy_count} {incr port} {
  lassign [lindex $standins $port] west_edge east_edge
  foreach iterm [[copy_inst $port] getITerms] {
    set name [[$iterm getMTerm] getName]
    if {![string match eq_* $name] && ![string match dec_* $name]} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    if {[string match eq_* $name]} {
      set x [expr {$west_edge - $pin_length / 2}]
    } else {
      set x [expr {$east_edge + $pin_length / 2}]
    }
    place_pin -pin_name [[[$iterm getNet] getBTerms] getName] -layer M4 -location [list $x $y] \
      -pin_size [list $pin_length $pin_width]
  }
}

# EDGE PINS
# Ring and scan pins sit straight above or below the copy pins that they
# feed. The clocks, resets and scan_en enter at the middle of their edge.
proc edge_pin {name x edge} {
  set y [expr {$edge eq "north" ? $::die_height : 0}]
  place_pin -pin_name $name -layer $::pin_layer_vertical -location [list $x $y] -force_to_die_boundary
}
set last [expr {$copy_count - 1}]
foreach iterm [[copy_inst 0] getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[string match ring_in_* $name] || [string match scan_in* $name]} {
    lassign [copy_pin_box 0 $name] llx lly urx ury
    edge_pin [[[$iterm getNet] getBTerms] getName] [expr {($llx + $urx) / 2}] \
      [expr {[string match ring_* $name] ? "north" : "south"}]
  }
}
foreach iterm [[copy_inst $last] getITerms] {
  set name [[$iterm getMTerm] getName]
  if {[string match ring_out_* $name] || [string match scan_out* $name]} {
    lassign [copy_pin_box $last $name] llx lly urx ury
    edge_pin [[[$iterm getNet] getBTerms] getName] [expr {($llx + $urx) / 2}] \
      [expr {[string match ring_* $name] ? "north" : "south"}]
  }
}
set middle [expr {$die_width / 2}]
set pitch [expr {8 * 0.048}]
edge_pin ring_clk $middle north
edge_pin ring_rst_n [expr {$middle - $pitch}] north
edge_pin core_clk $middle south
edge_pin core_rst_n [expr {$middle - $pitch}] south
edge_pin scan_en [expr {$middle + $pitch}] south
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "[llength $unplaced] top pins have no place: [lrange $unplaced 0 9]"
}

# CHANNEL NETS
# For each channel, the most nets that run side by side along it, counted
# at every copy middle and every stand-in pair.
set cuts {}
for {set port 0} {$port < $copy_count} {incr port} {
  lassign [lindex $copy_boxes $port] llx lly urx ury
  lappend cuts [expr {($llx + $urx) / 2}]
  if {$port < $last} {
    lappend cuts [expr {$urx + $standin_gap + $standin_width}]
  }
}
set copy_top [expr {$copy_y + $copy_height}]
foreach channel {south north} {
  set most 0
  set where 0
  foreach cut $cuts {
    set count 0
    foreach net [$block getNets] {
      if {[$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set xs {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set y [um [$box yMin]]
        if {($channel eq "south" && $y < $copy_y + 0.2) || ($channel eq "north" && $y > $copy_top - 0.2)} {
          lappend xs [um [$box xMin]]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set y [um [$box yMin]]
        if {($channel eq "south" && $y < $copy_y) || ($channel eq "north" && $y > $copy_top)} {
          lappend xs [um [$box xMin]]
        }
      }
      if {[llength $xs] >= 2 && [tcl::mathfunc::min {*}$xs] < $cut && [tcl::mathfunc::max {*}$xs] > $cut} {
        incr count
      }
    }
    if {$count > $most} {
      set most $count
      set where $cut
    }
  }
  puts [format "%s channel: at most %d nets side by side, at x = %.1f um" $channel $most $where]
  dict set channel_nets $channel $most
}

# POWER GRID
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

define_pdn_grid -name top -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing [expr {$top_m5_pitch / 2 - $m5_width}] \
  -pitch $top_m5_pitch -offset 1.0
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing [expr {$top_m6_pitch / 2 - $m6_width}] \
  -pitch $top_m6_pitch -offset 1.0
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing [expr {$top_m7_pitch / 2 - $m7_width}] \
  -pitch $top_m7_pitch -offset 2.0
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$top_strap_pitch / 2 - $mesh_width}] \
  -pitch $top_strap_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $top_m9_width -spacing [expr {$top_strap_pitch / 2 - $top_m9_width}] \
  -pitch $top_strap_pitch -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m67_cut_pitch
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $m89_cut_pitch

# The copies' supply pins are their M8 straps. The top's M9 straps cross
# them and drop via arrays onto them.
define_pdn_grid -name copies -macro -cells $copy_master -halo {0 0 0 0}
add_pdn_connect -grid copies -layers {M8 M9} -cut_pitch $m89_cut_pitch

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
  error "[llength $open_pins] supply pins are unconnected: [lrange $open_pins 0 9]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file [phy_report 1_floorplan_grid_$net.rpt]
}

# Every M8 strap of every copy must carry at least one via from M9.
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
      if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
        lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
  for {set port 0} {$port < $copy_count} {incr port} {
    set inst [copy_inst $port]
    lassign [$inst getLocation] x y
    set straps 0
    set joins 0
    foreach mpin [[$master findMTerm $net_name] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M8"} {
          continue
        }
        set llx [expr {$x + [$shape xMin]}]
        set lly [expr {$y + [$shape yMin]}]
        set urx [expr {$x + [$shape xMax]}]
        set ury [expr {$y + [$shape yMax]}]
        set found 0
        foreach via $vias {
          lassign $via vllx vlly vurx vury
          if {$vllx < $urx && $llx < $vurx && $vlly < $ury && $lly < $vury} {
            incr found
          }
        }
        if {$found == 0} {
          error "copy $port $net_name strap at y = [um $lly] um has no via from M9"
        }
        incr straps
        incr joins $found
      }
    }
    if {$straps == 0} {
      error "copy $port has no M8 $net_name pin"
    }
    puts "copy $port $net_name: $straps straps, $joins via arrays from M9"
  }
}

# SUMMARY
set summary [open [phy_report 1_floorplan_summary.rpt] w]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "slot_um %.3f" $slot_width]
foreach box $copy_boxes {
  puts $summary [format "copy_um %.3f %.3f R0" {*}[lrange $box 0 1]]
}
dict for {channel count} $channel_nets {
  puts $summary "channel_nets $channel $count"
}
close $summary

write_db $phy_dir/1_floorplan.odb
