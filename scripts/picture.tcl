# Layout picture

source $::env(FLOW_ROOT)/flow/common/platform.tcl
set flow_root $::env(FLOW_ROOT)
source $flow_root/flow/$::env(FLOW_LEVEL)/setup.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
if {[info exists block_levels]} {
  foreach block_level $block_levels {
    read_lef $::env(FLOW_BUILD)/$block_level/$block_level.lef
  }
}
read_def $::env(FLOW_PICTURE_DEF)

# Show cells, macros and pins, without the supply grid, taps and rows
set hidden {"Nets/Power" "Nets/Ground" "Instances/Physical/*" "Tracks/*" "Misc/Instances/*"}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}
# Keep the longer side near 2,000 pixels
set die [[ord::get_db_block] getDieArea]
set longer [expr {max([$die dx], [$die dy]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
save_image -resolution [expr {$longer / 2000.0}] {*}$options $::env(FLOW_PICTURE)
puts "picture: $::env(FLOW_PICTURE)"
