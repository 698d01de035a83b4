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
# the release and east along the channel, on M6 and M7. Each repeater goes in
# after the last one, so the loads move on down the chain and the trunk
# carries none.
set trunk_points [list {10 30} [list 60 $tap_y] [list 145 $tap_y] [list $tap_x $tap_y]]
set net clk
set trunk_cells {}
set index 0
foreach point $trunk_points {
  set buffer [insert_buffer -net $net -buffer_cell $trunk_buffer -location $point \
    -buffer_name clk_trunk_$index -net_name clk_trunk_$index]
  set inst [[block] findInst [get_full_name $buffer]]
  lappend trunk_cells $inst
  set net [[[$inst findITerm Y] getNet] getName]
  incr index
}
set tap_net $net

# Find the trunk's wires afterwards at the repeaters' inputs, since each
# insertion hands the loads' net on to the new repeater's output
set trunk_wires [lmap inst $trunk_cells {[[$inst findITerm A] getNet] getName}]
restrict_net_layers $trunk_layers [get_nets $trunk_wires]

# Route the trunk twice as wide and twice as far from its neighbours, to
# halve its resistance and shield it
set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers *2] -spacing [list $ndr_layers *2]
foreach wire $trunk_wires {
  assign_ndr -ndr clock_trunk -net $wire
  [[block] findNet $wire] setSigType CLOCK
}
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
clock_tree_synthesis -clk_nets [list $tap_net pclk] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -max_skew 40

# Keep the trunk from later repair
set_dont_touch [lmap inst $trunk_cells {get_cells [$inst getName]}]
set_dont_touch [get_nets $trunk_wires]
