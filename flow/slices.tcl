set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_step [dbu $row_height]

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# ROW OCCUPANCY
# Cells already fixed (taps, endcaps) are kept per row as x intervals.
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] || [$inst getPlacementStatus] eq "LOCKED"} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
      dict lappend taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

proc site_free {x y width} {
  if {![dict exists $::rows $y]} {
    return 0
  }
  lassign [dict get $::rows $y] row_llx row_urx
  if {$x < $row_llx || $x + $width > $row_urx} {
    return 0
  }
  if {[dict exists $::taken $y]} {
    foreach span [dict get $::taken $y] {
      lassign $span llx urx
      if {$x < $urx && $llx < $x + $width} {
        return 0
      }
    }
  }
  return 1
}

proc snap_site {x} {
  set llx [$::core xMin]
  return [expr {$llx + $::site_width * round(double($x - $llx) / $::site_width)}]
}

proc place_fixed {inst x y} {
  $inst setOrient [lindex [dict get $::rows $y] 2]
  $inst setLocation $x $y
  $inst setPlacementStatus LOCKED
  dict lappend ::taken $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

# BAND
set sram_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set sram_height [[$inst getMaster] getHeight]
  }
}
set band_lly [expr {[$core yMin] + $sram_height + [dbu $macro_halo]}]
set band_ury [expr {[$core yMax] - $sram_height - [dbu $macro_halo]}]
set band_mid_y [expr {[$core yMin] + $row_step * round(double(($band_lly + $band_ury) / 2 - [$core yMin]) / $row_step)}]
set die_mid_x [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]

# ROOT CLOCK GATES AND IDLE CONTROLLER
set centre_cells {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^(g_region\[\d+\]\.)?u_gate_[a-z]+\.} $name] && [$inst getMaster] ne "NULL" &&
      [[$inst getMaster] findMTerm GCLK] ne "NULL"} {
    lappend centre_cells $inst
  } elseif {[regexp {^u_input\.idle_} $name] && [[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend centre_cells $inst
  }
}
# The enable registers are found from the gates' ENA pins as well, whatever their names.
foreach gate $centre_cells {
  if {[[$gate getMaster] findMTerm GCLK] eq "NULL"} {
    continue
  }
  set net [[$gate findITerm ENA] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr depth} {
    set driver [[$net getFirstOutput] getInst]
    set master [$driver getMaster]
    if {[$master findMTerm CLK] ne "NULL"} {
      if {$driver ni $centre_cells} {
        lappend centre_cells $driver
      }
      break
    }
    if {![regexp {^(BUF|INV|HB)} [$master getName]]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
}
set centre_cells [lsort -command {apply {{a b} {string compare [plain_name $a] [plain_name $b]}}} $centre_cells]
set cluster_llx [snap_site [expr {$die_mid_x - [dbu $centre_cluster_width] / 2}]]
set cluster_urx [expr {$cluster_llx + [dbu $centre_cluster_width]}]
set cluster_rows [expr {max(1, int(ceil([llength $centre_cells] / 3.0)))}]
set y [expr {$band_mid_y - $row_step * ($cluster_rows / 2)}]
set x $cluster_llx
foreach inst $centre_cells {
  set width [[$inst getMaster] getWidth]
  while {![site_free $x $y $width]} {
    incr x $site_width
    if {$x + $width > $cluster_urx} {
      set x $cluster_llx
      incr y $row_step
    }
  }
  place_fixed $inst $x $y
  incr x $width
}
puts "[llength $centre_cells] root clock gates and idle registers at the die centre"

# PORT REGISTERS
# The eq registers stand at the west edge and the dec registers at the east
# edge, each in the free site nearest its own pin.
proc port_flops {bterm} {
  set net [$bterm getNet]
  set flops {}
  if {$net eq "NULL"} {
    return $flops
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    for {set depth 0} {$depth < 4 && $net ne "NULL" && [$net getFirstOutput] ne "NULL"} {incr depth} {
      set driver [[$net getFirstOutput] getInst]
      if {[[$driver getMaster] findMTerm CLK] ne "NULL"} {
        return [list $driver]
      }
      if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
    return $flops
  }
  set nets [list $net]
  for {set depth 0} {$depth < 3 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[[$iterm getMTerm] getName] eq "D" && [$master findMTerm CLK] ne "NULL"} {
          lappend flops $inst
        } elseif {[$iterm isInputSignal] && [$master findMTerm CLK] eq "NULL"} {
          # Through buffers, and through a load-enable gate that feeds one register
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              set loads [llength [[$output getNet] getITerms]]
              if {[regexp {^(BUF|HB)} [$master getName]] || $loads == 2} {
                lappend next [$output getNet]
              }
            }
          }
        }
      }
    }
    set nets $next
  }
  return $flops
}

proc place_beside {inst edge_x y_target inward} {
  set width [[$inst getMaster] getWidth]
  set core [$::block getCoreArea]
  set base_row [expr {[$core yMin] + $::row_step * round(double($y_target - [$core yMin]) / $::row_step)}]
  for {set reach 0} {$reach < 40} {incr reach} {
    foreach dy [list [expr {$reach * $::row_step}] [expr {-$reach * $::row_step}]] {
      set y [expr {$base_row + $dy}]
      for {set step 0} {$step < 200} {incr step} {
        set x [expr {$inward > 0 ? $edge_x + $step * $::site_width : $edge_x - $width - $step * $::site_width}]
        if {[site_free $x $y $width]} {
          place_fixed $inst $x $y
          return
        }
      }
    }
  }
  error "no free site beside the edge for [plain_name $inst]"
}

set port_cells {}
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^(eq|dec)_} [$bterm getName] -> side]} {
    set pin_box [$bterm getBBox]
    lappend ports [list $side [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}] $bterm]
  }
}
foreach port [lsort -integer -index 1 $ports] {
  lassign $port side y bterm
  foreach inst [port_flops $bterm] {
    if {$inst in $port_cells || $inst in $centre_cells} {
      continue
    }
    if {$side eq "eq"} {
      place_beside $inst [$core xMin] $y 1
    } else {
      place_beside $inst [$core xMax] $y -1
    }
    lappend port_cells $inst
  }
}
puts "[llength $port_cells] port registers beside the eq and dec pins"

# LANE REGISTERS
set lane_registers {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![regexp {^g_lane\[(\d+)\]\.u_lane\.([a-z0-9_]+)((?:\[\d+\])+)} $name -> lane group indices]} {
    continue
  }
  if {$group ni $slice_groups || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    continue
  }
  regsub -all {\]\[} [string trim $indices {[]}] { } indices
  dict lappend lane_registers $lane [list $group $indices $inst]
}
if {[dict size $lane_registers] == 0} {
  error "no lane registers found for the slices"
}

# Bits of a group go up the column in the order of their indices; a second
# index (a packed array) keeps its rows of bits together.
proc bit_order {a b} {
  set a [lindex $a 1]
  set b [lindex $b 1]
  foreach i $a j $b {
    if {$i eq ""} {
      return -1
    }
    if {$j eq ""} {
      return 1
    }
    if {$i != $j} {
      return [expr {$i < $j ? -1 : 1}]
    }
  }
  return 0
}

# KEEP-OUTS
# No slot may lie in the ring node's patch or in a macro's halo. The columns
# are centred in the band, or in the part of it below the patch where a
# derivative's band is too low for both (slice_centre).
set keepouts {}
if {[info exists patch_box]} {
  lappend keepouts "the ring node patch" $patch_box
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    lappend keepouts "the halo of [plain_name $inst]" [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set column_mid_y $band_mid_y
if {$slice_centre eq "below_patch"} {
  if {![info exists patch_box]} {
    error "slice_centre below_patch, but no patch has been placed"
  }
  set column_mid_y [expr {[$core yMin] + $row_step * round(double(($band_lly + [lindex $patch_box 1]) / 2 - [$core yMin]) / $row_step)}]
} elseif {$slice_centre ne "band"} {
  error "slice_centre is band or below_patch, not $slice_centre"
}

proc slot_keepout {x y width} {
  foreach {name box} $::keepouts {
    lassign $box llx lly urx ury
    if {$x < $urx && $llx < $x + $width && $y < $ury && $lly < $y + $::row_step} {
      return $name
    }
  }
  return ""
}

set lane_count [dict size $lane_registers]
set band_llx [expr {[$core xMin] + [dbu $slice_margin_x]}]
set lane_width [expr {([$core xMax] - [dbu $slice_margin_x] - $band_llx) / $lane_count}]
set column_count [llength $slice_columns]
set slot_file [open $flow_dir/slices.tsv w]
puts $slot_file "instance\tlane\tgroup\tbit\tx_um\ty_um"
set placed 0
foreach lane [lsort -integer [dict keys $lane_registers]] {
  set registers [dict get $lane_registers $lane]
  set stacks {}
  foreach groups $slice_columns {
    set stack {}
    foreach group $groups {
      set bits {}
      foreach register $registers {
        if {[lindex $register 0] eq $group} {
          lappend bits $register
        }
      }
      lappend stack {*}[lsort -command bit_order $bits]
    }

    # A stack taller than the limit goes into equal columns side by side
    set pieces 1
    if {$slice_column_limit > 0} {
      set pieces [expr {max(1, int(ceil([llength $stack] / double($slice_column_limit))))}]
    }
    set size [expr {int(ceil([llength $stack] / double($pieces)))}]
    for {set piece 0} {$piece < $pieces} {incr piece} {
      lappend stacks [lrange $stack [expr {$piece * $size}] [expr {($piece + 1) * $size - 1}]]
    }
  }
  set column_count [llength $stacks]
  for {set column 0} {$column < $column_count} {incr column} {
    set stack [lindex $stacks $column]
    if {[llength $stack] == 0} {
      continue
    }

    # Column position, moved a site at a time off taps and the centre cells
    set width 0
    foreach register $stack {
      set width [expr {max($width, [[[lindex $register 2] getMaster] getWidth])}]
    }
    set height [expr {[llength $stack] * $slice_row_pitch * $row_step}]
    set y0 [expr {$column_mid_y - $row_step * round(double($height / 2) / $row_step)}]
    set x0 [snap_site [expr {$band_llx + $lane * $lane_width + ($column + 0.5) * $lane_width / $column_count - $width / 2}]]
    set free 0
    for {set step 0} {$step < $lane_width / $site_width && !$free} {incr step} {
      foreach x [list [expr {$x0 + $step * $site_width}] [expr {$x0 - $step * $site_width}]] {
        set free 1
        for {set bit 0} {$bit < [llength $stack]} {incr bit} {
          if {![site_free $x [expr {$y0 + $bit * $slice_row_pitch * $row_step}] $width]} {
            set free 0
            break
          }
        }
        if {$free} {
          break
        }
      }
    }
    if {!$free} {
      error "no free column for lane $lane column $column"
    }

    set bit 0
    foreach register $stack {
      lassign $register group indices inst
      set y [expr {$y0 + $bit * $slice_row_pitch * $row_step}]
      set keepout [slot_keepout $x $y $width]
      if {$keepout ne ""} {
        error [format "slot of %s at (%.3f, %.3f) um lies in %s" [plain_name $inst] [um $x] [um $y] $keepout]
      }
      place_fixed $inst $x $y
      puts $slot_file [format "%s\t%d\t%s\t%s\t%.3f\t%.3f" [plain_name $inst] $lane $group \
        [join $indices ,] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      incr bit
      incr placed
    }
  }
}
close $slot_file
set slice_cells [concat $centre_cells $port_cells]
foreach lane [dict keys $lane_registers] {
  foreach register [dict get $lane_registers $lane] {
    lappend slice_cells [lindex $register 2]
  }
}
puts "$placed lane registers placed in $lane_count lanes of $column_count columns"
