# Final stage

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
foreach part {grid report} {
  source $flow_root/flow/common/$part.tcl
}
source $flow_root/flow/$level/setup.tcl
file delete $out/figures_final.txt {*}[glob -nocomplain $out/final_clock_*.rpt]

read_views {SS FF}
load_stage eco
set ::clock_tree_built 1
read_constraints final
set_propagated_clock [all_clocks]
site_size
set_routing_layers -signal $signal_layers -clock $clock_layers

# Tie every new cell to the supplies and write the layout, before extraction
# drops the router's patches
connect_supplies
write_db $out/final.odb
write_def $out/final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $out/final.v

# Check the routing afresh
detailed_route -check_only -output_drc $out/final_drc.rpt -verbose 0
set markers 0
if {[file exists $out/final_drc.rpt]} {
  set file [open $out/final_drc.rpt]
  foreach line [split [read $file] "\n"] {
    if {[string match {*violation type:*} $line]} {
      incr markers
    }
  }
  close $file
}
record_figure final router_markers $markers

# Time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corner_timing final
foreach clock $tree_clocks {
  report_clock_figures final $clock ss
  report_clock_figures final $clock ff
}

# A partition's own tree: the mean late arrival at its rising-edge registers at
# SS, SRAMs left out, from its clock port. The top clocks the partition's
# clock pin by it.
if {![info exists block_levels]} {
  foreach clock $tree_clocks {
    record_figure final clock_${clock}_ss_register_mean_ps [format %.1f [register_clock_mean $clock]]
  }
}

# Count the partitions' own insertion too, for every register of the chip
if {[info exists block_levels]} {
  report_clock_figures final clk ss chip
  report_clock_figures final clk ff chip
}

# Count cells without taps and fill
lassign [design_cells] counted area
record_figure final cells $counted
record_figure final cell_area_um2 [format %.1f $area]
record_figure final utilization_pct [format %.2f [expr {100.0 * ([macro_area] + $area) / [core_area]}]]
