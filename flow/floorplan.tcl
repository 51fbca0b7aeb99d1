source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# DESIGN
read_libraries
read_verilog $netlist_file
link_design $top_module
read_constraints
check_endpoints

set block [ord::get_db_block]

# DIE SIZE
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $sram_area) / $core_utilization}]

# Die height H solves (a*H - 2m)(H - 2m) = core area with a the aspect.
set a $die_aspect
set m $core_margin
set qa $a
set qb [expr {-2.0 * $m * ($a + 1.0)}]
set qc [expr {4.0 * $m * $m - $core_area}]
set die_height [expr {(-$qb + sqrt($qb * $qb - 4.0 * $qa * $qc)) / (2.0 * $qa)}]
set core_height [expr {$core_height_step * round(($die_height - 2 * $m) / $core_height_step)}]
set core_width [expr {$core_width_step * round($core_area / $core_height / $core_width_step)}]
puts [format "derived core %.3f x %.3f um" $core_width $core_height]

# The outline is frozen with the RTL; the derivation above is then only
# printed beside it.
if {[llength $frozen_core_size] == 2} {
  lassign $frozen_core_size core_width core_height
}
set die_width [expr {$core_width + 2 * $m}]
set die_height [expr {$core_height + 2 * $m}]
set core_llx $m
set core_lly $m
set core_urx [expr {$m + $core_width}]
set core_ury [expr {$m + $core_height}]
puts [format "standard cells %.1f um2, SRAMs %.1f um2, utilization %.1f %%" \
  $cell_area $sram_area [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform_dir/openRoad/make_tracks.tcl

# SRAM TILES
set region_count [llength $srams]
if {$region_count < 4 || $region_count % 2 != 0} {
  error "expected an even number of SRAMs from 4 to 8, found $region_count"
}
set tiles_per_row [expr {$region_count / 2}]
set tile_width [expr {$core_width / $tiles_per_row}]

set sram_master_object [[lindex $srams 0] getMaster]
set pin_llx 1e9
set pin_urx -1e9
foreach mterm [$sram_master_object getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$mterm getBBox]
  set pin_llx [expr {min($pin_llx, [$box xMin])}]
  set pin_urx [expr {max($pin_urx, [$box xMax])}]
}
set sram_width [um [$sram_master_object getWidth]]
set sram_height [um [$sram_master_object getHeight]]
if {$pin_urx <= [dbu 1.0]} {
  set sram_pin_side west
} elseif {$pin_llx >= [$sram_master_object getWidth] - [dbu 1.0]} {
  set sram_pin_side east
} else {
  error "$sram_master has signal pins away from its west and east edges"
}
puts "$sram_master signal pins on its $sram_pin_side edge"

proc snap_down {value step} {
  return [expr {$step * floor($value / $step + 1e-9)}]
}
proc snap_up {value step} {
  return [expr {$step * ceil($value / $step - 1e-9)}]
}

set sram_boxes {}
foreach inst $srams {
  if {![regexp "^$sram_instance_pattern\$" [string map {\\ {}} [$inst getName]] -> region]} {
    error "SRAM [$inst getName] does not match $sram_instance_pattern"
  }
  set row [expr {$region < $tiles_per_row ? "north" : "south"}]
  set column [expr {$region % $tiles_per_row}]
  set tile_llx [expr {$core_llx + $column * $tile_width}]
  set tile_urx [expr {$tile_llx + $tile_width}]

  # West half of a row keeps its SRAM at the tile's west end, east half at the
  # east end. The middle tile of a row of three has it at the middle of the
  # edge, facing west in the north row and east in the south row, so that the
  # two middle tiles lie diagonally across the centre.
  if {2 * $column + 1 == $tiles_per_row} {
    set end middle
    set x [snap_up [expr {$core_llx + ($core_width - $sram_width) / 2.0}] $core_width_step]
    set facing [expr {$row eq "north" ? "west" : "east"}]
  } elseif {$column < $tiles_per_row / 2.0} {
    set end west
    set x [snap_up $tile_llx $core_width_step]
    set facing east
  } else {
    set end east
    set x [expr {$tile_urx - $sram_width}]
    set facing west
  }
  set orientation [expr {$facing eq $sram_pin_side ? "R0" : "MY"}]
  if {$row eq "north"} {
    set y [snap_down [expr {$core_ury - $sram_height}] $macro_track_step]
  } else {
    set y [snap_up $core_lly $macro_track_step]
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  dict set sram_boxes [$inst getName] [list $x $y [expr {$x + $sram_width}] [expr {$y + $sram_height}] $facing]
  puts [format "region %d: %s tile %d, SRAM at the %s end, %s, pins face %s" \
    $region $row $column $end $orientation $facing]
}

# MACRO LEGALITY
set grid [[ord::get_db_tech] getManufacturingGrid]
set track_dbu [dbu $macro_track_step]
set names [dict keys $sram_boxes]
foreach name $names {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set problems {}
  if {[$box xMin] < [dbu $core_llx] || [$box yMin] < [dbu $core_lly] ||
      [$box xMax] > [dbu $core_urx] || [$box yMax] > [dbu $core_ury]} {
    lappend problems "outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend problems "off the manufacturing grid"
  }
  if {[$box yMin] % $track_dbu != 0} {
    lappend problems "pins off the M4 tracks"
  }
  foreach other $names {
    if {$other eq $name} {
      continue
    }
    set obox [[$block findInst $other] getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      lappend problems "overlaps $other"
    }
  }
  if {[llength $problems] > 0} {
    error "illegal macro placement of $name: [join $problems {, }]"
  }
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# KEEP-OUTS
# The halo comes from the row cut. The channel in front of the pins is blocked
# row by row around the taps and endcaps in it, because the legalizer pushed
# flops into a soft blockage and a hard one may not cover fixed cells. The
# stage that inserts hold buffers must lift these blockages first.
set fixed_spans {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed_spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set channel_blockages 0
foreach name $names {
  lassign [dict get $sram_boxes $name] llx lly urx ury facing
  if {$facing eq "east"} {
    set channel_llx [dbu [expr {$urx + $macro_halo}]]
  } else {
    set channel_llx [dbu [expr {$llx - $macro_halo - $hold_channel}]]
  }
  set channel_urx [expr {$channel_llx + [dbu $hold_channel]}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= [dbu [expr {$lly - $macro_halo}]] || [$row_box yMin] >= [dbu [expr {$ury + $macro_halo}]]} {
      continue
    }
    set x [expr {max($channel_llx, [$row_box xMin])}]
    set row_urx [expr {min($channel_urx, [$row_box xMax])}]
    set spans {}
    if {[dict exists $fixed_spans [$row_box yMin]]} {
      set spans [lsort -integer -index 0 [dict get $fixed_spans [$row_box yMin]]]
    }
    lappend spans [list $row_urx $row_urx]
    foreach span $spans {
      lassign $span span_llx span_urx
      if {$span_urx <= $x} {
        continue
      }
      set gap_urx [expr {min($span_llx, $row_urx)}]
      if {$gap_urx > $x} {
        create_blockage -region [list [um $x] [um [$row_box yMin]] [um $gap_urx] [um [$row_box yMax]]]
        incr channel_blockages
      }
      set x [expr {max($x, $span_urx)}]
      if {$x >= $row_urx} {
        break
      }
    }
  }
}
puts "$channel_blockages blockages keep the hold channels free"

# PINS
set middle_lly [expr {$core_lly + $sram_height + $macro_halo}]
set middle_ury [expr {$core_ury - $sram_height - $macro_halo}]
set die_mid_x [expr {$die_width / 2.0}]

set eq_pins [list eq_valid]
for {set bit 0} {$bit < 60} {incr bit} {
  lappend eq_pins "eq_sample\[$bit\]"
}
set dec_pins [list dec_valid]
for {set lane 0} {$lane < 6} {incr lane} {
  for {set bit 0} {$bit < 2} {incr bit} {
    lappend dec_pins "dec_decision\[[expr {2 * $lane + $bit}]\]"
  }
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend dec_pins "dec_sample\[[expr {10 * $lane + $bit}]\]"
  }
}
set ring_in_pins [list ring_in_valid]
set ring_out_pins [list ring_out_valid]
for {set bit 0} {$bit < 8} {incr bit} {
  lappend ring_in_pins "ring_in_data\[$bit\]"
  lappend ring_out_pins "ring_out_data\[$bit\]"
}
set scan_pins {}
for {set chain 0} {$chain < 9} {incr chain} {
  lappend scan_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}

set_io_pin_constraint -pin_names $eq_pins -region left:$middle_lly-$middle_ury
set_io_pin_constraint -pin_names $eq_pins -group -order
set_io_pin_constraint -pin_names $dec_pins -region right:$middle_lly-$middle_ury
set_io_pin_constraint -pin_names $dec_pins -group -order
# The ring pins keep clear of an SRAM under the middle of the north edge, with
# its halo and hold channel: the clock and reset go just west of it.
set ring_west [expr {$die_mid_x - 2.0}]
set ring_east [expr {$die_mid_x + 2.0}]
dict for {name box} $sram_boxes {
  lassign $box llx lly urx ury facing
  if {$ury > $middle_ury && $llx < $die_mid_x && $urx > $die_mid_x} {
    set ring_west [expr {$llx - $macro_halo - ($facing eq "west" ? $hold_channel : 0.0) - 4.0}]
    set ring_east [expr {$urx + $macro_halo + ($facing eq "east" ? $hold_channel : 0.0)}]
  }
}
set_io_pin_constraint -pin_names $ring_in_pins -region top:$pin_corner_keepout-$ring_west
set_io_pin_constraint -pin_names $ring_in_pins -group -order
set_io_pin_constraint -pin_names $ring_out_pins -region top:$ring_east-[expr {$die_width - $pin_corner_keepout}]
set_io_pin_constraint -pin_names $ring_out_pins -group -order
set_io_pin_constraint -pin_names {ring_clk ring_rst_n} -region top:$ring_west-[expr {$ring_west + 4.0}]
set_io_pin_constraint -pin_names [concat core_rst_n scan_en $scan_pins] -region bottom:*

set clock_x [expr {0.012 + $macro_track_step * round(($die_mid_x - 0.012) / $macro_track_step)}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $clock_x 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_keepout -exclude bottom:[expr {$die_mid_x - 1.0}]-[expr {$die_mid_x + 1.0}]

# SCAN
source $scan_insert_script

write_db $flow_dir/1_floorplan.odb
