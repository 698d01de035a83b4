# Partition views at one corner

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
source $flow_root/flow/$level/setup.tcl
set corner $::env(FLOW_CORNER)
set name [string tolower $corner]

# Load this corner alone, since a view written with several loaded takes the
# slow corner's clock-to-output
read_views [list $corner]
load_stage final
set ::clock_tree_built 1

# Time the partition as the top will see it. Drop the clock port's driver,
# which would count into every arc, the source latency and uncertainty, which
# the top adds itself, the case analysis on scan_en, so that both modes see its
# arcs, and the global derates, which the top applies to the whole view.
set file [open $::env(FLOW_SDC)]
set lines {}
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*(set_driving_cell|set_clock_latency|set_clock_uncertainty|set_case_analysis)\M} $line]
      || [regexp {^\s*set_timing_derate -(early|late) [0-9.]+ -(cell|net)_delay\s*$} $line]} {
    continue
  }
  lappend lines $line
}
close $file
write_text $out/views_$name.sdc [join $lines "\n"]
set ::env(FLOW_SDC) $out/views_$name.sdc
read_constraints views_$name
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
write_timing_model -library_name ${level}_$name $out/${level}_$name.lib

# Write the abstract once, with the shapes of the outer micron and the rest
# of every layer closed. A LEF closed to the edge overhangs it by the M5
# straps' 23 nm and shorts every wire that the top brings to a pin.
#
# The port's shapes are grown tenfold, which merges its edge into a few
# obstructions; its pins face the top across wide spacing and the top's
# routing check reads them clean. The release's edge is dense (3,213 pins,
# most on its read-data sides), so its shapes stay as drawn, and the
# drawn metal that touches a pin joins that pin (flow/common/abstract.tcl).
# Left as obstruction, the stub behind each pin made a line end against
# another object wherever a top wire landed, and the top's routing check read
# 2,564 end-of-line keep-out markers there (top run of 20:02).
set bloat [dict get {aff_port 10 aff_release 0} $level]
if {$name eq "ss"} {
  write_abstract_lef -bloat_factor $bloat -edge_detail 1.0 $out/$level.lef
  source $flow_root/flow/common/abstract.tcl
  if {$level eq "aff_release"} {
    set moved [fold_pin_shapes $out/$level.lef 1.0]
    puts "abstract: $moved edge shapes joined their pins"
  }
  # The top joins the supply pins on M6 alone (flow/common/abstract.tcl)
  set moved [supply_pins_on_layer $out/$level.lef M6]
  puts "abstract: $moved supply pin shapes off M6 became obstructions"
  # The via cuts of the outer micron, which the abstract otherwise lacks, so
  # that the top's router keeps its vias on the edge pins clear of them
  # (flow/common/abstract.tcl)
  set cuts [band_cut_shapes 1.0]
  if {[llength $cuts] == 0} {
    error "abstract: no via cut in the outer band of a routed partition"
  }
  set added [add_cut_obstructions $out/$level.lef $cuts]
  puts "abstract: $added via cuts of the outer band became obstructions"
}
