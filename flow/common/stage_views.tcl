# Views of a level at one corner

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

# Time the level as the level above will see it. Drop the clock port's driver,
# which would count into every arc, the source latency and uncertainty, which
# the level above adds itself, the case analysis on scan_en, so that both modes
# see its arcs, and the global derates, which the level above applies to the
# whole view. The rest of the functional SDC stays, its exceptions included.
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

# Name the top's library after its mode, because the chip reads it beside the
# views of its other blocks and modes
set library ${level}_$name
if {$level eq "mrigal_aff"} {
  set library ${level}_func_$name
}
write_timing_model -library_name $library $out/${level}_$name.lib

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
if {$name eq "ss" && $level ne "mrigal_aff"} {
  set bloat [dict get {aff_port 10 aff_release 0} $level]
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

# Write the top's abstract in the same way as the release's, since its edges
# are as dense. The chip routes over the top on M8 and M9 alone, where the top
# holds only its supply straps: these become the VDD and VSS pins, and every
# layer up to M7 is closed inside the outer micron.
if {$name eq "ss" && $level eq "mrigal_aff"} {
  write_abstract_lef -bloat_factor 0 -edge_detail 1.0 $out/$level.lef
  source $flow_root/flow/common/abstract.tcl
  set moved [fold_pin_shapes $out/$level.lef 1.0]
  puts "abstract: $moved edge shapes joined their pins"

  # Make the M8 and M9 straps the supply pins
  set supply_layers {M8 M9}
  set straps [supply_strap_shapes $supply_layers]
  set written [supply_pins_from_straps $out/$level.lef $supply_layers $straps]
  puts "abstract: $written supply straps on $supply_layers became the supply pins"
  set moved [supply_pins_on_layer $out/$level.lef $supply_layers]
  puts "abstract: $moved supply pin shapes below M8 became obstructions"

  # Close M1 to M7 inside the outer band
  set closed_layers {M1 M2 M3 M4 M5 M6 M7}
  set dropped [close_layers $out/$level.lef $closed_layers 1.0]
  puts "abstract: $closed_layers closed inside the outer micron, $dropped inner shapes dropped"

  # Add the via cuts of the outer band, as for the partitions
  set cuts [band_cut_shapes 1.0]
  if {[llength $cuts] == 0} {
    error "abstract: no via cut in the outer band of the routed top"
  }
  set added [add_cut_obstructions $out/$level.lef $cuts]
  puts "abstract: $added via cuts of the outer band became obstructions"

  # Check the pins against the routed DEF and read the abstract back
  set pins [compare_pins_with_def $out/$level.lef $out/final.def $supply_layers]
  dict for {key count} $pins {
    puts "abstract: [lindex $key 0] pins [lrange $key 1 end]: $count"
  }
  read_lef $out/$level.lef
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} {
    error "abstract: $out/$level.lef read back without the macro $level"
  }
  set bterms [llength [[block] getBTerms]]
  set mterms [llength [$master getMTerms]]
  if {$mterms != $bterms} {
    error "abstract: $out/$level.lef read back with $mterms pins, the top has $bterms"
  }
  set layers [dict create]
  foreach box [$master getObstructions] {
    dict incr layers [[$box getTechLayer] getName]
  }
  foreach layer [concat $closed_layers $supply_layers] {
    if {[dict exists $layers $layer] != ($layer in $closed_layers)} {
      error "abstract: $out/$level.lef read back with obstructions on [dict keys $layers]"
    }
  }
  puts "abstract: read back with $mterms pins and obstructions on [dict keys $layers]"
}

# The level's mean register clock arrival from its clock port at this corner,
# against which a partition's budgets are timed at the top
# (flow/common/budgets.tcl), at an ideal clock edge and at a slew of 40 ps, since
# the top's tree reaches the clock pin with a slew of its own
source $flow_root/flow/common/budgets.tcl
set text ""
foreach slew {0 40} {
  set_input_transition $slew [get_ports clk]
  append text "clk_register_midway_ps slew $slew mean [format %.3f [register_clock_midway clk]]\n"
}
write_text $out/${level}_${name}_clock.txt $text
