source [file join [file dirname [info script]] settings.tcl]

# DESIGN
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $copy_lef
read_def $phy_dir/2_route.def

# VIEW
# Copies and stand-ins as outlines, the top's M8 and M9 straps, and the
# signal wires of the channels; the cell rows and the lower straps are left
# out to keep the channels legible.
set options {}
foreach {control visible} {
  Layers/M1 false Layers/V1 false Layers/V2 false Layers/V3 false Layers/V4 false Layers/V5 false
  Layers/V6 false Layers/V7 false Layers/V8 false Layers/Pad false
  Layers/M9 false Instances/Physical/* false Tracks/* false {Shape Types/Pins} false {Misc/Scale bar} true
} {
  lappend options -display_option [list $control $visible]
}

set picture [file normalize [setting_from_env PHY_PICTURE $phy_dir/phy_trial.png]]
set die [[ord::get_db_block] getDieArea]
save_image -width 1600 {*}$options $picture
puts "picture: $picture, die [um [$die dx]] x [um [$die dy]] um"
