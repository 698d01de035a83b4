# Floorplan stage

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
foreach part {macros pins grid scan} {
  source $flow_root/flow/common/$part.tcl
}
source $flow_root/flow/$level/setup.tcl
file delete $out/figures_floorplan.txt

read_views
load_netlist
read_constraints floorplan

# Swap the flops first, so that the outline counts the scan flops' area
scan_swap

source $flow_root/flow/$level/floorplan.tcl

# Record the floorplan
set die [[block] getDieArea]
record_figure floorplan die_width_um [format %.3f [microns [$die dx]]]
record_figure floorplan die_height_um [format %.3f [microns [$die dy]]]
record_figure floorplan macro_area_um2 [format %.1f [macro_area]]
record_figure floorplan cell_area_um2 [format %.1f [std_cell_area]]
record_figure floorplan utilization_pct \
  [format %.2f [expr {100.0 * ([macro_area] + [std_cell_area]) / [core_area]}]]

save_stage floorplan
