# Routing stage

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
foreach part {grid report scan} {
  source $flow_root/flow/common/$part.tcl
}
source $flow_root/flow/$level/setup.tcl
file delete $out/figures_grt_unrepaired.txt $out/figures_grt.txt $out/figures_route.txt

read_views {SS FF}
load_stage cts
set ::clock_tree_built 1
read_constraints route
set_propagated_clock [all_clocks]
site_size
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# Route globally, which stops on overflow
global_route -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing
report_corner_timing grt_unrepaired

# Repair setup, then hold, on the global routes, and route the changed nets again.
# Design repair keeps 30% of the slew limit and 20% of the capacitance limit in
# hand against the extracted wires.
global_route -start_incremental
repair_limits 30 20
repair_timing -setup -setup_margin $route_setup_margin
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] 1
}
unset_dont_use [get_lib_cells $hold_delay_cells]
# A level may pad only the ends under the margin and keep nothing more in hand
if {[info exists hold_repair_misses_only] && $hold_repair_misses_only} {
  repair_hold_missed $route_hold_margin $hold_buffer_percent
} else {
  repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent
}
set_dont_use [get_lib_cells $hold_delay_cells]
lassign [new_cells $before] hold_cells hold_area

# Repair the limits once more, since the buffers of setup repair can break them
repair_limits 30 20

# Keep every scan enable behind the scan_en port's buffer (flow/common/scan.tcl)
rehome_scan_enables
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $out/route_congestion.rpt
estimate_parasitics -global_routing

# Record the global route's figures, and stop short of detailed routing where
# setup is far from met
report_corner_timing grt
record_figure grt hold_cells_added $hold_cells
record_figure grt hold_cell_area_added_um2 [format %.1f $hold_area]
record_figure grt overflow_gcell_edges 0
record_figure grt cells [lindex [design_cells] 0]
foreach clock $tree_clocks {
  report_clock_figures grt $clock ss
}
write_db $out/grt.odb
if {[worst_slack -max -corner ss] < -$route_setup_limit} {
  error "setup misses by [format %.1f [worst_slack -max -corner ss]] ps on the global routes, over the $route_setup_limit ps that detailed routing may take on"
}

# Route in detail, then fill the rows
detailed_route -output_drc $out/route_drc.rpt -verbose 1
filler_placement $filler_cells
connect_supplies
check_placement -verbose
save_stage route

# Count the router's markers
set markers 0
if {[file exists $out/route_drc.rpt]} {
  set file [open $out/route_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match {*violation type:*} $line]} {
      incr markers
    }
  }
  close $file
}
record_figure route router_markers $markers
