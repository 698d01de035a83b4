# Link flit counters ECO on the released top

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
foreach part {grid report scan} {
  source $flow_root/flow/common/$part.tcl
}
source $flow_root/flow/$level/setup.tcl
source $flow_root/flow/mrigal_aff/eco_procs.tcl
file delete {*}[glob -nocomplain $out/figures_eco*.txt]

# Load the released top
read_views {SS FF}
read_db $::env(FLOW_START)
set ::clock_tree_built 1
read_constraints eco
set_propagated_clock [all_clocks]
site_size
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Note every start cell and the pins of every start net
set start_cells [dict create]
foreach inst [[block] getInsts] {
  dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set start_nets [net_pins]
puts "eco: [dict size $start_cells] start cells, [dict size $start_nets] start nets"

# Take the fill out, keeping each cell's name and place
set start_fill {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] in $filler_cells} {
    lappend start_fill [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# Bring in the patched cones and sweep the gates that they replace
lassign [apply_edits $::env(FLOW_EDITS)] new_cells new_registers register_clocks old_nets changed_cells
set removed [remove_dead_logic $old_nets]
record_figure eco cones_cells_added [llength $new_cells]
record_figure eco cones_registers_added [llength $new_registers]
record_figure eco cones_cells_removed [llength $removed]
set file [open $out/removed_cells.txt w]
foreach entry $removed {
  puts "eco: removed [lindex $entry 0] ([lindex $entry 1])"
  puts $file [lindex $entry 0]
}
close $file

# Place the new cells where their nets pull them, the notice registers at the
# release's notice pins
set anchors [dict create]
foreach name $new_registers {
  if {[regexp {^u_control\.accept_q\\?\[(\d)\\?\]} $name -> link]} {
    set pin [[block] findITerm "u_release/wn${link}_valid"]
    if {$pin eq "NULL"} {
      set pin [[[block] findInst u_release] findITerm "wn${link}_valid"]
    }
    dict set anchors $name [iterm_center $pin]
  }
}
# Keep the other new registers and the gates of their cones in a strip along
# the release's west edge, beside the column of leaf buffers of the top's clk
# tree that stands there, where the rows are nearly free. Left to their nets
# alone, they settled in the empty southwest corner, up to 100 um from any leaf
# of clk. The gates of the changed read-data cones go where their nets pull
# them, beside the APB block's registers in the band under the ports: kept in
# the strip as well, they ran 111 long wires out to the band and back, and the
# router left 1,214 markers in the strip.
set release_box [[[block] findInst u_release] getBBox]
set strip_right [expr {[microns [$release_box xMin]] - 2.0}]
set strip_left [expr {$strip_right - 28.0}]
set column {}
foreach inst [[block] getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]]} continue
  lassign [inst_center $inst] x y
  if {$x >= $strip_left && $x <= $strip_right + 10.0} {
    lappend column $y
  }
}
# End the strip 12 um under the ports, clear of the clock trunk that runs
# along the channel beneath them, and keep the branches' first copies as low:
# with new cells up to the ports, the router moved trunk wires aside and every
# partition's clock pin moved by 2 to 3 ps.
set port_bottom [microns [[[[block] findInst u_port0] getBBox] yMin]]
set window [list $strip_left [tcl::mathfunc::min {*}$column] $strip_right \
  [expr {min([tcl::mathfunc::max {*}$column], $port_bottom - 12.0)}]]
puts "eco: new cells kept within $window, beside [llength $column] leaf buffers"
set kept [dict create]
foreach name [concat $new_cells $new_registers] {
  if {![dict exists $anchors $name] && $name ni $changed_cells} {
    dict set kept $name 1
  }
}
set places [spread_cells [concat $new_cells $new_registers] $anchors $window $kept]

# Clock the new flops of each clock from a branch of their own, copied from
# the start tree's branch to the leaf buffer nearest to them: each group of 16
# flops has a copy of that leaf buffer at its centre. The clk branch starts on
# the net where the tree splits between the partitions and the top's own
# registers (the output of the last trunk buffer), so that the load that it
# adds there reaches every register alike; it copies the top's delay line and
# tree levels, one more delay buffer than the original (the copies stand
# together, where the original's levels spread over the die), and its flops
# reach the arrival of their neighbours, 448 ps at SS. Hung on the tree's
# second level instead, the branch made that level's half of the top 1 to
# 3.5 ps later and took port 0's read-data margin from 4.8 ps to 0.9 ps. The
# pclk branch, whose budgets are loose at 10 ns, starts at the second level.
# Copies of the leaf buffers on the leaves' own input nets added seven loads to
# one of them and clocked u_station0 11.5 ps later, and their flops 15 ps late.
# Each notice register, alone at a release pin, is clocked from a copy of the
# nearest leaf buffer placed beside it, at the end of a spine of six buffers on
# the branch's copy of the second level (clock_notice_spine), which gives it
# its neighbours' arrival: hung on a start leaf as one more sink, two of them
# 40 um away made that leaf's flops late enough to break port 1's status hold
# budget by 3.7 ps, and copies of the nearest leaf buffers on the start's
# sixth-level nets made each of those nets 1.9 ps slower. Each takes its
# notice through a delay cell, kept from repair: clocked at a leaf's arrival,
# it needs the notice 29 ps later than port 0's budget gives at SS.
set eco_clock_group 16
set eco_branch_root [dict create clk {^clk_trunk_3} pclk {^clkbuf_2_}]
set eco_branch_extra [dict create clk 1 pclk 0]
set eco_spine_master BUFx6f_ASAP7_75t_SL
set eco_spine_depth 6
set eco_notice_delay HB2xp67_ASAP7_75t_L
set clock_plan {}
set ::eco_copy_of [dict create]
foreach clock {clk pclk} {
  set flops {}
  foreach name $new_registers {
    if {[dict get $register_clocks $name] eq $clock} {
      lappend flops $name
    }
  }
  if {[llength $flops] == 0} continue
  set chain_flops [top_chain_flops $clock]
  set leaves [leaf_candidates $clock $chain_flops]
  set notice [lsearch -all -inline -glob $flops {u_control.accept_q*}]
  set rest [lsearch -all -inline -not -glob $flops {u_control.accept_q*}]
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $rest {
    lassign [dict get $places $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set leaf [lindex [nearest_cell $leaves [expr {$sum_x / [llength $rest]}] [expr {$sum_y / [llength $rest]}]] 0]
  set branch [clone_branch $clock $leaf [list [expr {$sum_x / [llength $rest]}] [expr {$sum_y / [llength $rest]}]] \
    [expr {$port_bottom - 12.0}] [dict get $eco_branch_root $clock] [dict get $eco_branch_extra $clock]]
  set new_cells [concat $new_cells [lmap copy $branch {$copy getName}]]
  set index 0
  foreach group [bisect_groups $rest $places $eco_clock_group] {
    clock_group $clock $index $group $places $leaf $branch
    incr index
  }
  lappend clock_plan [list $clock $rest $leaf $chain_flops]
  if {[llength $notice] == 0} continue
  set attach ""
  foreach copy $branch {
    if {[regexp {^clkbuf_2_} [dict get $::eco_copy_of [$copy getName]]]} {
      set attach $copy
    }
  }
  set new_cells [concat $new_cells [clock_notice_spine $notice $places $leaves $attach \
    $eco_spine_master $eco_spine_depth [expr {$port_bottom - 12.0}]]]
  foreach flop $notice {
    lassign [dict get $places $flop] x y
    set leaf [lindex [nearest_cell $leaves $x $y] 0]
    lappend clock_plan [list $clock [list $flop] $leaf $chain_flops]
    set data_pin [[[block] findInst $flop] findITerm D]
    set notice_net [$data_pin getNet]
    set index [llength [lsearch -all -glob $new_cells eco_notice_delay_*]]
    set delay [odb::dbInst_create [block] [[ord::get_db] findMaster $eco_notice_delay] eco_notice_delay_$index]
    set delayed [odb::dbNet_create [block] eco_notice_delayed_$index]
    $data_pin disconnect
    [$delay findITerm A] connect $notice_net
    [$delay findITerm Y] connect $delayed
    $data_pin connect $delayed
    $delay setDoNotTouch 1
    dict set places [$delay getName] [list $x $y]
    lappend new_cells [$delay getName]
  }
}
set clock_cells [llength [lsearch -all -glob $new_cells eco_clock_*]]
record_figure eco clock_buffers_added $clock_cells

# Legalize the new cells with every start cell locked
foreach name [concat $new_cells $new_registers] {
  set inst [[block] findInst $name]
  if {![dict exists $places $name]} continue
  lassign [dict get $places $name] x y
  $inst setLocation [dbu [snap_down $x $site_width]] [dbu [snap_down $y $row_height]]
  $inst setPlacementStatus PLACED
}
lock_start_cells $start_cells
# Keep the new cells off the start's clock wires on M1 and M2, as far as the
# margin of nets_over_new_cells below and its own
set clock_blockages [block_clock_wires $start_cells {M1 M2} 200]
puts "eco: [llength $clock_blockages] placement blockages over the start's clock wires"
detailed_placement -max_displacement {200 100}
unlock_start_cells $start_cells
report_moved $start_cells first_legalization
check_placement -verbose

# Stitch the new flops of each leaf into the chain of a chained flop of that
# leaf, ahead of it, along the nearest-neighbour path that ends beside it
foreach entry $clock_plan {
  lassign $entry clock names leaf chain_flops
  splice_chain [path_to $names $leaf] $leaf $chain_flops
}

# Repair slew, setup and hold on what changed, with every start cell locked and
# untouched
mark_start_cells $start_cells 1
lock_start_cells $start_cells
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] 1
}
# Keep a part of each slew and load limit in hand for the routes, which run
# longer than the placement's estimate where the new cells' nets reach the
# crowded band under the ports. Routed around the held start wires, three
# outputs of new shadow registers, 115 to 128 um long, came to 0.333 to
# 0.340 ns against the 0.32 ns slew limit with a fifth kept in hand, so the
# slew keeps 30%.
estimate_parasitics -placement
repair_design -slew_margin 30 -cap_margin 20
repair_timing -setup -setup_margin $setup_margin -skip_cell_moves -skip_last_gasp -skip_buffering
set hold_before [dict create]
foreach inst [[block] getInsts] {
  dict set hold_before [$inst getName] 1
}
unset_dont_use [get_lib_cells $hold_delay_cells]
repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent -skip_cell_moves
set_dont_use [get_lib_cells $hold_delay_cells]
detailed_placement -max_displacement {200 100}
foreach blockage $clock_blockages {
  odb::dbBlockage_destroy $blockage
}
report_moved $start_cells placement_repair
report_corner_timing eco_placed

# Route the changed nets again
unlock_start_cells $start_cells
mark_start_cells $start_cells 0
set touched [changed_nets $start_nets]
set over [nets_over_new_cells $touched $start_cells {M1 M2} 100]
record_figure eco nets_changed [llength $touched]
record_figure eco nets_over_new_cells [llength $over]
set touched [concat $touched $over]
# A start clock net among them keeps its wire, which the router extends to a
# new pin or moves where a new cell stands under it: routed anew, the second
# level's net that the branch first joined took 7.8 um more wire and a new
# shape, and the registers under it came later.
set kept_clock {}
foreach net $touched {
  if {[$net getSigType] eq "CLOCK" && [dict exists $start_nets [$net getName]] && [$net getWire] ne "NULL"} {
    lappend kept_clock $net
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: start clock nets that keep their wires: [lmap net $kept_clock {$net getName}]"
record_figure eco nets_routed_again [llength $touched]
record_figure eco clock_nets_extended [llength $kept_clock]

# Keep the signal nets routed again on M2 to M5, under the top's clock trunk
# on M6 and M7. Routed up to M7 as well, they ran beside the trunk and made it
# 3.1 ps slower, and every partition's clock pin with it. Clock nets keep the
# tree's layers, M4 to M7, since on M4 and M5 alone the copied branch reached
# its flops 45 ps after the original.
set held {}
set held_clocks {}
foreach net $touched {
  set found [get_nets -quiet [$net getName]]
  if {[llength $found] != 1} {
    error "eco: the timer finds no net [$net getName]"
  }
  if {[$net getSigType] ne "CLOCK"} {
    lappend held $found
  } elseif {$net ni $kept_clock} {
    lappend held_clocks $found
  }
}
restrict_net_layers M2-M5 $held
restrict_net_layers $clock_layers $held_clocks
connect_supplies
global_route -end_incremental -congestion_report_file $out/eco_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing eco_grt
lassign [new_cells $before] repair_cells repair_area
lassign [new_cells $hold_before] hold_cells hold_area
record_figure eco repair_cells_added $repair_cells
record_figure eco hold_cells_added $hold_cells
record_figure eco hold_cell_area_added_um2 [format %.1f $hold_area]

# Route in detail, with the start's signal wires held where they are. Clock
# nets stay with the router, which keeps their spacing rule against the new
# wires and gives way with them last: held as well, they lost that rule, and
# new wires beside a fourth-level net added 3.2 fF to it and made the control
# block's flops under it 5 ps later.
set clock_nets {}
foreach net [[block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    lappend clock_nets $net
  }
}
set held_wires [hold_start_wires $clock_nets]
puts "eco: [llength $held_wires] start nets held during detailed routing"
record_figure eco nets_held [llength $held_wires]
route_nets_first [lmap net $clock_nets {$net getName}] -output_drc $out/eco_drc.rpt -verbose 1
release_start_wires $held_wires
report_moved $start_cells detailed_route

# Put back the start's fill where it still fits, and fill the gaps anew
set restored [restore_fill $start_fill]
filler_placement -prefix ECO_FILL_ $filler_cells
connect_supplies
check_placement -verbose
record_figure eco fill_restored $restored
record_figure eco fill_displaced [expr {[llength $start_fill] - $restored}]

# Count what changed against the start
lassign [cell_changes $start_cells] added removed moved resized
record_figure eco cells_added $added
record_figure eco cells_removed $removed
record_figure eco cells_moved $moved
record_figure eco cells_resized $resized
save_stage eco

# Count the router's markers
set markers 0
if {[file exists $out/eco_drc.rpt]} {
  set file [open $out/eco_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match {*violation type:*} $line]} {
      incr markers
    }
  }
  close $file
}
record_figure eco router_markers $markers
