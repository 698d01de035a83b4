# Stage reports

# Count cells by threshold flavour, by the suffix of their master
proc vt_counts {} {
  set counts [dict create]
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    }
  }
  return $counts
}

# Record timing, area and cell figures, and keep the worst paths
proc report_stage {stage} {
  global out
  estimate_parasitics -placement
  record_figure $stage setup_wns_ps [format %.1f [worst_slack -max]]
  record_figure $stage setup_tns_ps [format %.1f [total_negative_slack -max]]
  record_figure $stage setup_failing_endpoints [sta::endpoint_violation_count max]
  record_figure $stage utilization_pct \
    [format %.2f [expr {100.0 * ([macro_area] + [std_cell_area]) / [core_area]}]]
  record_figure $stage cell_area_um2 [format %.1f [std_cell_area]]

  set counts [vt_counts]
  set cells 0
  foreach flavour [dict keys $counts] {
    incr cells [dict get $counts $flavour]
  }
  set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
  record_figure $stage cells $cells
  record_figure $stage slvt_cells_pct [format %.1f [expr {100.0 * $slvt / max(1, $cells)}]]

  report_checks -path_delay max -group_path_count 20 -format end > $out/${stage}_endpoints.rpt
  report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $out/${stage}_paths.rpt
  report_design_area
}

# Estimate routing overflow by a global route, counted from its congestion
# report, which the router writes only where an edge overflows
proc report_congestion {stage} {
  global out
  set report $out/${stage}_congestion.rpt
  file delete $report
  global_route -allow_congestion -congestion_report_file $report
  set edges 0
  set overflow 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {congestion:(\d+)} $line -> excess]} {
        incr edges
        incr overflow $excess
      }
    }
    close $file
  }
  record_figure $stage overflow_gcell_edges $edges
  record_figure $stage overflow_total $overflow
}

# Record setup at the slow corner and hold at the fast one, with hold at the
# slow corner beside it
proc report_corner_timing {stage} {
  global out
  record_figure $stage setup_wns_ss_ps [format %.1f [worst_slack -max -corner ss]]
  record_figure $stage setup_tns_ss_ps [format %.1f [total_negative_slack -max -corner ss]]
  record_figure $stage hold_wns_ff_ps [format %.1f [worst_slack -min -corner ff]]
  record_figure $stage hold_tns_ff_ps [format %.1f [total_negative_slack -min -corner ff]]
  record_figure $stage hold_wns_ss_ps [format %.1f [worst_slack -min -corner ss]]
  report_checks -path_delay max -corner ss -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $out/${stage}_paths.rpt
  report_checks -path_delay min -corner ff -group_path_count 5 -fields {slew cap fanout} \
    -digits 1 > $out/${stage}_hold_paths.rpt
}

# Record the network latency of one clock at one corner: the earliest and the
# latest register or SRAM clock pin, derates included, and their spread
proc report_clock_figures {stage clock corner {scope level}} {
  global out
  set options {}
  set prefix clock_${clock}_$corner
  if {$scope eq "chip"} {
    set options -include_internal_latency
    set prefix chip_${clock}_$corner
  }
  tee -quiet -variable text [list report_clock_latency -clock $clock -corner $corner -digits 1 {*}$options]
  set file [open $out/${stage}_clock_$clock.rpt a]
  puts $file "Corner $corner $scope\n$text"
  close $file
  # Read the rising edge's block, where a late figure stands in the second column
  set early ""
  set late ""
  foreach line [split $text "\n"] {
    if {[string match {fall -> fall*} $line]} {
      break
    }
    if {[regexp {^\s*([-0-9.]+)\s+([-0-9.]+)\s+network latency} $line -> early late]} {
      continue
    }
    if {[regexp {^(\s*)([-0-9.]+)\s+network latency} $line -> indent value]} {
      if {[string length $indent] > 4} {
        set late $value
      } else {
        set early $value
      }
    }
  }
  if {$early eq "" || $late eq ""} {
    record_figure $stage ${prefix}_insertion_ps unknown
    return
  }
  record_figure $stage ${prefix}_insertion_min_ps $early
  record_figure $stage ${prefix}_insertion_max_ps $late
  record_figure $stage ${prefix}_spread_ps [format %.1f [expr {$late - $early}]]
}

# Count the cells that are not in a dictionary of earlier names, and their area
proc new_cells {before} {
  set count 0
  set area 0.0
  foreach inst [[block] getInsts] {
    if {![dict exists $before [$inst getName]]} {
      set master [$inst getMaster]
      incr count
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return [list $count $area]
}

# Count the design's cells and their area, without macros, taps and fill
proc design_cells {} {
  global tap_master filler_cells
  set count 0
  set area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {[is_macro $inst] || [$master getName] eq $tap_master || [$master getName] in $filler_cells} {
      continue
    }
    incr count
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [list $count $area]
}

# Mean late arrival of a clock at its rising-edge registers, SRAMs and other
# macros left out, counted from the first cell after the clock's port, so that
# the port's driver and its wire count to whatever drives the port. With SS
# and FF loaded the late arrival is the SS one.
proc register_clock_mean {clock} {
  set source 0.0
  foreach load [get_pins -of_objects [get_nets -of_objects [get_ports $clock]] -filter "direction == input"] {
    set source [expr {max($source, [get_property $load arrival_max_rise])}]
  }
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      continue
    }
    set sum [expr {$sum + $late}]
    incr count
  }
  if {$count == 0} {
    error "no rising-edge register of $clock is clocked"
  }
  return [expr {$sum / $count - $source}]
}
