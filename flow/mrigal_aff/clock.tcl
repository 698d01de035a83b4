# Top clock trees

# Estimate clock wires on the trunk layer
set_wire_rc -clock -layer $clock_wire_layer

# Find the tap point in the middle of the channel between the release and the
# port row, over the release's centre
set release_box [[[block] findInst u_release] getBBox]
set port_box [[[block] findInst u_port1] getBBox]
set tap_x [microns [expr {([$release_box xMin] + [$release_box xMax]) / 2}]]
set tap_y [expr {([microns [$release_box yMax]] + [microns [$port_box yMin]]) / 2}]

# Run the trunk from the clk pin to the tap, up through the free area west of
# the release and east along the channel, on M6 and M7. Four BUFx16f
# repeaters about 85 um apart brought the latest sink 30 ps earlier than six
# BUFx12 did. Each repeater goes in after the last one, so the loads move on
# down the chain and the trunk carries none.
set trunk_points [list {10 30} [list 60 $tap_y] [list 145 $tap_y] [list $tap_x $tap_y]]
set net clk
set trunk_cells {}
set trunk_nets {}
set index 0
foreach point $trunk_points {
  set buffer [insert_buffer -net $net -buffer_cell $trunk_buffer -location $point \
    -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
  set inst [[block] findInst [get_full_name $buffer]]
  lappend trunk_cells $inst
  set net [[[$inst findITerm Y] getNet] getName]
  lappend trunk_nets $net
  incr index
}
set tap_net $net
set_net_routing -layers $trunk_layers [get_nets [concat clk [lrange $trunk_nets 0 end-1]]]
detailed_placement
foreach inst $trunk_cells {
  $inst setPlacementStatus FIRM
  set location [$inst getLocation]
  puts [format "trunk: %s at (%.1f, %.1f)" [$inst getName] [microns [lindex $location 0]] \
    [microns [lindex $location 1]]]
}

# Build the balanced tree below the tap, to the top's own registers and the
# partitions' clock pins. The tree builder counts each partition's insertion
# from its timing view, so the branches to the partitions come out shorter by
# that much. pclk gets its own tree in the same call.
clock_tree_synthesis -clk_nets [list $tap_net pclk] -root_buf $trunk_buffer \
  -buf_list {BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L} \
  -max_skew 40

# Keep the trunk from later repair
set_dont_touch [lmap inst $trunk_cells {get_cells [$inst getName]}]
set_dont_touch [get_nets [lrange $trunk_nets 0 end-1]]
