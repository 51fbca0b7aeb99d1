# SCAN FLOPS
# Each DFFHQNxN is rebuilt as SDFHxN of the same flavour, under the same name and on the same nets, with SE
# on scan_en. The masters differ in their pins, so the instance is replaced rather than swapped. Until the
# chains are stitched after global placement, SI reads the flop's own QN, so that no endpoint is left open
# and the placer sees no new pull.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan insertion: the port scan_en is missing or drives nothing"
}
set scan_enable_net [$scan_enable_port getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL|R)$} $master_name -> size flavour]} {
    # Flops and latches without a scan twin must not reach the layout
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} { lappend refused "[$inst getName] ($master_name)" }
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} { error "scan insertion: no SDFHx${size}_ASAP7_75t_$flavour in the libraries" }

  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set region [$inst getRegion]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {[dict get $nets QN] ne "NULL"} {
    [$scan_inst findITerm SI] connect [dict get $nets QN]
  } else {
    set loop_net [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm QN] connect $loop_net
    [$scan_inst findITerm SI] connect $loop_net
  }

  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} { $group addInst $scan_inst }
  if {$region ne "NULL" && $group eq "NULL"} { $region addInst $scan_inst }
  if {$dont_touch} { $scan_inst setDoNotTouch 1 }
  incr swapped
}

if {[llength $refused]} {
  error "scan insertion: [llength $refused] sequential cells have no scan twin: [lrange $refused 0 9]"
}
if {!$swapped} { error "scan insertion: no flop was found" }
puts "scan insertion: $swapped flops replaced by SDFH, SE on [$scan_enable_net getName]"
