# SPARE CELLS
# Groups of unused cells for a later metal-only fix, set down after global
# placement beside the logic of each unit and legalized with the rest. Every
# input of a group is tied to the group's own TIELO cell and every output is
# left open. Gates are kept from repair by dont-touch. Flops are left free,
# because a dont-touch flop stops the tree builder, and their clock pin is
# tied low like every other input.
set db [ord::get_db]
set spare_tie_master TIELOx1_ASAP7_75t_L

# Centroids of bins of a unit's cells along its longer side
proc spare_anchors {pattern count} {
  set points {}
  foreach inst [$::block getInsts] {
    if {[regexp $pattern [plain_name $inst]] && [$inst isPlaced]} {
      lappend points [$inst getLocation]
    }
  }
  if {[llength $points] < $count} {
    error "spare cells: only [llength $points] placed cells match $pattern"
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
                  [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set anchors {}
  for {set bin 0} {$bin < $count} {incr bin} {
    set first [expr {$bin * [llength $points] / $count}]
    set last [expr {($bin + 1) * [llength $points] / $count - 1}]
    set sum_x 0
    set sum_y 0
    foreach point [lrange $points $first $last] {
      incr sum_x [lindex $point 0]
      incr sum_y [lindex $point 1]
    }
    set size [expr {$last - $first + 1}]
    lappend anchors [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  }
  return $anchors
}

# UNITS AND GROUPS
# unit name, instance pattern, groups
set spare_units {}
foreach sram [$block getInsts] {
  if {[regexp $sram_instance_pattern [plain_name $sram] -> region]} {
    lappend spare_units [list region$region "^g_region\\\[$region\\\]\\.u_region\\." $spare_groups_region]
  }
}
for {set lane 0} {$lane < 6} {incr lane} {
  lappend spare_units [list lane$lane "^g_lane\\\[$lane\\\]\\.u_lane\\." $spare_groups_lane]
}
lappend spare_units [list ring {^u_ring\.} $spare_groups_ring]
lappend spare_units [list tracker {^u_rls\.} $spare_groups_other]
lappend spare_units [list input {^u_input\.} $spare_groups_other]
lappend spare_units [list output {^u_output\.} $spare_groups_other]

# GROUPS
set tie_master [$db findMaster $spare_tie_master]
if {$tie_master eq "NULL"} {
  error "spare cells: no $spare_tie_master in the libraries"
}
set spare_count 0
foreach unit $spare_units {
  lassign $unit unit_name pattern groups
  set group 0
  foreach anchor [spare_anchors $pattern $groups] {
    lassign $anchor x y
    set prefix spare_${unit_name}_$group
    set tie_net [odb::dbNet_create $block ${prefix}_low]
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr spare_count
    set index 0
    foreach master_name $spare_masters {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spare cells: no $master_name in the libraries"
      }
      set inst [odb::dbInst_create $block $master ${prefix}_$index]
      foreach mterm [$master getMTerms] {
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK}} {
          [$inst findITerm [$mterm getName]] connect $tie_net
        }
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      if {![regexp {^(SDF|DFF)} $master_name]} {
        $inst setDoNotTouch 1
      }
      incr index
      incr spare_count
    }
    $tie_net setDoNotTouch 1
    incr group
  }
}
global_connect
puts "spare cells: $spare_count cells in [llength $spare_units] units"
