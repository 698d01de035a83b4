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

# Take the ports' clock pins off the tap while the tree is built. Balanced
# against a port's timing view, the tree clocked the port's registers 23 to
# 35 ps after the top's own at SS, and the link's flits then reached the
# port's input registers that much early (run record Port hold cells by
# endpoint group). Each port's pin is clocked by a
# branch of its own below, to the arrival that its registers need.
set port_clock_pins {}
foreach name $port_instances {
  set pin [[[block] findInst $name] findITerm clk]
  $pin disconnect
  lappend port_clock_pins $name
}

# Build the balanced tree below the tap, to the top's own registers and the
# release's clock pin. The tree builder counts the release's insertion from
# its timing view, so the branch to the release comes out shorter by that
# much. pclk gets its own tree in the same call.
clock_tree_synthesis -clk_nets [list $tap_net pclk] -root_buf $clock_root_buffer \
  -buf_list $clock_buffers -max_skew 40

# Keep the trunk from later repair
set_dont_touch [lmap inst $trunk_cells {get_cells [$inst getName]}]
set_dont_touch [get_nets $trunk_wires]

# Clock the ports and the rest of the chip together. A port's registers sit
# its own tree after its clock pin (the port's figure
# clock_clk_ss_register_mean_ps, late at SS, which its final stage records).
# Each port gets a branch of clock buffers from the tap, evenly spaced, and
# the nearer ports smaller buffers beside their pins until every port's pin is
# within half a small buffer of the latest. The root of the top's tree is then
# held back by buffers at the tap until the mean late arrival of the top's own
# registers meets that of the ports' registers, within half a buffer. All of it
# is estimated at SS on the placement's wires.
set figures [open $::env(FLOW_BUILD)/aff_port/figures_final.txt]
set port_tree ""
foreach line [split [read $figures] "\n"] {
  if {[lindex $line 0] eq "clock_clk_ss_register_mean_ps"} {
    set port_tree [lindex $line 1]
  }
}
close $figures
if {![string is double -strict $port_tree]} {
  error "clock: the port's figures give no clock_clk_ss_register_mean_ps"
}
set_propagated_clock [all_clocks]

# Find the root of the top's tree on the tap before the ports join it
set tree_roots {}
foreach iterm [[[block] findNet $tap_net] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend tree_roots [$iterm getInst]
  }
}

# A chain of buffers from the tap to each port's pin, evenly spaced at most
# port_branch_span apart, so that no branch carries a long unbuffered wire.
# The ports' pins go back on the tap first, and each buffer goes in front of
# the pin, so the chain grows from the tap towards the pin.
foreach name $port_clock_pins {
  set pin [[[block] findInst $name] findITerm clk]
  $pin connect [[block] findNet $tap_net]
  lassign [$pin getAvgXY] found pin_x pin_y
  set pin_x [microns $pin_x]
  set pin_y [microns $pin_y]
  set span [expr {abs($pin_x - $tap_x) + abs($pin_y - $tap_y)}]
  set count [expr {max(1, int(ceil($span / $port_branch_span)))}]
  for {set index 0} {$index < $count} {incr index} {
    set share [expr {($index + 0.5) / $count}]
    set place [list [expr {$tap_x + $share * ($pin_x - $tap_x)}] [expr {$tap_y + $share * ($pin_y - $tap_y)}]]
    insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $port_branch_buffer -location $place \
      -buffer_name clk_${name}_$index -net_name clk_${name}_$index
  }
  dict set port_count $name $count
  dict set port_place $name $place
}
estimate_parasitics -placement
set latest 0.0
foreach name $port_clock_pins {
  set latest [expr {max($latest, [get_property [get_pins $name/clk] arrival_max_rise])}]
}

# More buffers beside the pins of the nearer ports, up to the latest
foreach name $port_clock_pins {
  set count [dict get $port_count $name]
  while {[get_property [get_pins $name/clk] arrival_max_rise] < $latest - $port_trim_step / 2
         && $count < $port_branch_most} {
    insert_buffer -load_pins [get_pins $name/clk] -buffer_cell $port_trim_buffer \
      -location [dict get $port_place $name] -buffer_name clk_${name}_$count -net_name clk_${name}_$count
    incr count
    estimate_parasitics -placement
  }
  puts [format "clock: %s/clk at %.1f ps after %d buffers" $name \
    [get_property [get_pins $name/clk] arrival_max_rise] $count]
}
set port_pins 0.0
foreach name $port_clock_pins {
  set port_pins [expr {$port_pins + [get_property [get_pins $name/clk] arrival_max_rise]}]
}
set port_mean [expr {$port_pins / [llength $port_clock_pins] + $port_tree}]

# Hold back the top's tree until its registers meet the ports'
set count 0
while {[register_clock_mean clk] < $port_mean - $port_branch_step / 2 && $count < $root_delay_most} {
  set loads {}
  foreach inst $tree_roots {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getNet] getName] eq [[[block] findNet $tap_net] getName]} {
        lappend loads [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  set buffer [insert_buffer -load_pins $loads -buffer_cell $port_branch_buffer -location [list $tap_x $tap_y] \
    -buffer_name clk_top_delay_$count -net_name clk_top_delay_$count]
  set tree_roots [list [[block] findInst [get_full_name $buffer]]]
  incr count
  estimate_parasitics -placement
}
puts [format "clock: ports' registers at %.1f ps, the top's at %.1f ps after %d buffers on its root (late, SS)" \
  $port_mean [register_clock_mean clk] $count]

# Keep the branches and the held-back root as built: later repair may neither
# size nor buffer them
set branch_cells {}
foreach inst [[block] getInsts] {
  if {[regexp {^clk_(u_port\d_\d+|top_delay_\d+)} [$inst getName]]} {
    lappend branch_cells $inst
  }
}
set branch_nets {}
foreach inst $branch_cells {
  set net [[$inst findITerm Y] getNet]
  $net setSigType CLOCK
  lappend branch_nets [$net getName]
}
detailed_placement
foreach inst $branch_cells {
  $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $branch_cells {get_cells [$inst getName]}]
set_dont_touch [get_nets $branch_nets]
puts "clock: [llength $branch_cells] branch and root buffers kept as built"
