source [file join [file dirname [info script]] .. .. flow settings.tcl]

# One spare flop has its clock pin moved from its tie cell to a floating net,
# so it is an unclocked register that is no longer a tied-off spare.
read_libraries
read_db $flow_dir/3_place.odb
read_constraints
set block [ord::get_db_block]
set flop [$block findInst spare_lane0_0_10]
if {$flop eq "NULL"} {
  error "the case needs the spare flop spare_lane0_0_10"
}
set clock_pin [$flop findITerm CLK]
[$clock_pin getNet] setDoNotTouch 0
$clock_pin disconnect
$clock_pin connect [odb::dbNet_create $block spare_case_floating]
check_endpoints
