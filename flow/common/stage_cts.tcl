# Clock tree stage

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
foreach part {grid report scan} {
  source $flow_root/flow/common/$part.tcl
}
source $flow_root/flow/$level/setup.tcl
file delete $out/figures_cts.txt $out/figures_cts_tree.txt {*}[glob -nocomplain $out/cts_clock_*.rpt]

# Load both corners, so that repair sees setup at SS and hold at FF together
read_views {SS FF}
load_stage place
read_constraints cts
site_size
set_routing_layers -signal $signal_layers -clock $clock_layers

# Build the level's trees
source $flow_root/flow/$level/clock.tcl

# Order each chain branch by branch on the built tree (flow/common/scan.tcl)
foreach domain $scan_domains {
  lassign $domain clock count chain_index
  set figures [scan_reorder_by_clock $chain_index $count $scan_reorder_piece]
  foreach {name key} {scan_links links scan_links_relinked relinked
      scan_links_shared_leaf_before shared_before scan_links_shared_leaf shared_after} {
    record_figure cts ${name}_$clock [dict get $figures $key]
  }
  record_figure cts scan_link_wire_before_um_$clock [format %.0f [dict get $figures wire_before]]
  record_figure cts scan_link_wire_um_$clock [format %.0f [dict get $figures wire_after]]
}

# Read the SDC again, so that the port delays count from the registers' mean
# arrival on the built tree
set ::clock_tree_built 1
read_constraints cts_tree
set_wire_rc -clock -layer $clock_wire_layer
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock $tree_clocks {
  report_clock_figures cts_tree $clock ss
}
report_corner_timing cts_tree

# Repair limits and setup, then hold at both corners with a margin
repair_design
repair_timing -setup -setup_margin $setup_margin
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use [get_lib_cells $hold_delay_cells]
# A level may pad only the ends under the margin and keep nothing more in hand
if {[info exists hold_repair_misses_only] && $hold_repair_misses_only} {
  repair_hold_missed $hold_margin $hold_buffer_percent
} else {
  repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent
}
set_dont_use [get_lib_cells $hold_delay_cells]
lassign [new_cells $before] hold_cells hold_area

# Repair may hang a scan enable on the scan_en port net again, ahead of its
# buffer, as at placement (one flop of the release on release 1.1's layouts)
rehome_scan_enables
detailed_placement
connect_supplies
check_placement -verbose

# Record the figures after repair
estimate_parasitics -placement
report_stage cts
report_corner_timing cts
record_figure cts hold_cells $hold_cells
record_figure cts hold_cell_area_um2 [format %.1f $hold_area]
record_figure cts hold_cell_area_pct [format %.1f [expr {100.0 * $hold_area / [std_cell_area]}]]
foreach clock $tree_clocks {
  report_clock_figures cts $clock ss
  report_clock_figures cts $clock ff
}

# Count the partitions' own insertion too, for every register of the chip
if {[info exists block_levels]} {
  report_clock_figures cts clk ss chip
  report_clock_figures cts clk ff chip
}
save_stage cts
