# Hold and limit repair on extracted wires

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
foreach part {grid report scan} {
  source $flow_root/flow/common/$part.tcl
}
source $flow_root/flow/$level/setup.tcl
file delete $out/figures_eco.txt

read_views {SS FF}
load_stage route
set ::clock_tree_built 1
read_constraints eco
set_propagated_clock [all_clocks]
site_size
set_routing_layers -signal $signal_layers -clock $clock_layers
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_corner_timing eco_before

# Note each cell's master and place, to find what the changes touch, and start
# the incremental routes before the first change
proc start_changes {} {
  global before changes_started
  if {$changes_started} {
    return
  }
  set before [dict create]
  foreach inst [[block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  remove_fillers
  global_route -start_incremental
  set changes_started 1
}
set changes_started 0

# Place the new and changed cells, let only those move, and route every net
# that they touch again, with the nets named as well
proc place_and_route_changes {extra_nets} {
  global before out filler_cells changes_started
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set touched {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      if {[lindex [dict get $before $name] 1] eq [$inst getLocation]} {
        continue
      }
    }
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend touched $net
      }
    }
  }
  foreach name $extra_nets {
    set net [[block] findNet $name]
    if {$net ne "NULL"} {
      lappend touched $net
    }
  }
  set touched [lsort -unique $touched]
  foreach net $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  connect_supplies
  global_route -end_incremental
  detailed_route -output_drc $out/eco_drc.rpt -verbose 1
  filler_placement $filler_cells
  connect_supplies
  check_placement -verbose
  set changes_started 0
  return [llength $touched]
}

# Repair only where hold at either corner falls short of the margin, or where a
# slew on the extracted wires comes within 10% of its limit; hold repair then
# pads only the ends under the margin and keeps nothing more in hand
set slew_room [slew_room]
record_figure eco slew_room_before [format %.3f $slew_room]
set short [expr {[worst_slack -min] < $eco_hold_margin || $slew_room < 0.1}]

# At the top, time the partitions' outputs at their budgets, then their inputs,
# wherever a budget is stricter than the partition's real arc, and repair where
# either falls short of the margin too, so that the top holds the budgets and
# not only the partitions' real delays (flow/common/budgets.tcl)
if {[info exists block_levels]} {
  source $flow_root/flow/common/budgets.tcl
  proc record_budget_figures {name counts} {
    set arcs 0
    dict for {corner kinds} $counts {
      dict for {kind count} $kinds {
        incr arcs $count
      }
    }
    record_figure eco ${name}_arcs $arcs
    record_figure eco ${name}_hold_wns_ss_ps [format %.1f [worst_slack -min -corner ss]]
    record_figure eco ${name}_hold_wns_ff_ps [format %.1f [worst_slack -min -corner ff]]
    record_figure eco ${name}_setup_wns_ss_ps [format %.1f [worst_slack -max -corner ss]]
  }
  foreach side {outputs inputs} {
    record_budget_figures budget_${side}_before [annotate_partition_budgets eco_${side}_before $side]
    report_checks -path_delay min -corner ss -group_path_count 5 -digits 1 > $out/eco_budget_${side}_ss_hold_paths.rpt
    report_checks -path_delay min -corner ff -group_path_count 5 -digits 1 > $out/eco_budget_${side}_ff_hold_paths.rpt
    # Where setup at a budget falls under the margin, repair setup with the
    # budgets in place, and stop where it still misses
    if {[worst_slack -max -corner ss] < $eco_budget_setup_margin} {
      start_changes
      report_checks -path_delay max -corner ss -group_path_count 5 -digits 1 > $out/eco_budget_${side}_ss_paths.rpt
      repair_timing -setup -setup_margin $eco_budget_setup_margin
      record_figure eco budget_${side}_setup_repaired_wns_ss_ps [format %.1f [worst_slack -max -corner ss]]
    }
    if {[worst_slack -max -corner ss] < 0} {
      error "setup misses a partition budget ($side) by [format %.1f [worst_slack -max -corner ss]] ps at SS"
    }
    if {[worst_slack -min] < $eco_hold_margin} {
      set short 1
    }
    sta::remove_delay_slew_annotations
  }
  # Setup repair may take hold from the real arcs
  if {[worst_slack -min] < $eco_hold_margin} {
    set short 1
  }
}
# Take back the hold padding that the extracted wires show is not needed, at
# the levels that set a recovery margin (flow/common/hold_recovery.tcl), and
# judge hold on the result
set recovered_nets {}
if {[info exists hold_recovery_margin]} {
  source $flow_root/flow/common/hold_recovery.tcl
  start_changes
  unset_dont_use [get_lib_cells $hold_delay_cells]
  set recovery [recover_hold_padding $hold_recovery_margin $setup_margin]
  set_dont_use [get_lib_cells $hold_delay_cells]
  write_text $out/eco_recovery.rpt "[join [dict get $recovery changes] "\n"]\n"
  foreach key {candidates tried changed removed} {
    record_figure eco hold_recovery_$key [dict get $recovery $key]
  }
  record_figure eco hold_recovery_area_before_um2 [format %.1f [dict get $recovery area_before]]
  record_figure eco hold_recovery_area_after_um2 [format %.1f [dict get $recovery area_after]]
  set recovered_nets [dict get $recovery nets]
  if {[worst_slack -min] < $eco_hold_margin} {
    set short 1
  }
}

if {!$short} {
  record_figure eco hold_cells_added 0
}
if {$short} {
  start_changes
  repair_limits 10 10
  lassign [new_cells $before] limit_cells limit_area
  unset_dont_use [get_lib_cells $hold_delay_cells]
  repair_hold_missed $eco_hold_margin $hold_buffer_percent
  if {[info exists block_levels]} {
    foreach side {outputs inputs} {
      annotate_partition_budgets eco_${side}_repair $side
      repair_hold_missed $eco_hold_margin $hold_buffer_percent
      sta::remove_delay_slew_annotations
    }
  }
  set_dont_use [get_lib_cells $hold_delay_cells]
  set hold_cells 0
  set hold_area 0.0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![dict exists $before [$inst getName]] && [$master getName] ni $filler_cells} {
      incr hold_cells
      set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  record_figure eco limit_cells_added $limit_cells
  record_figure eco hold_cells_added [expr {$hold_cells - $limit_cells}]
  record_figure eco hold_cell_area_added_um2 [format %.1f [expr {$hold_area - $limit_area}]]
}
if {$changes_started} {
  record_figure eco nets_routed_again [place_and_route_changes $recovered_nets]
}

# Where padding was taken back, time the routed result, and repair once more
# the ends where hold now falls short of the margin, and only those
if {[info exists hold_recovery_margin]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  report_corner_timing eco_recovered
  if {[worst_slack -min] < $eco_hold_margin} {
    start_changes
    unset_dont_use [get_lib_cells $hold_delay_cells]
    repair_hold_missed $eco_hold_margin $hold_buffer_percent
    set_dont_use [get_lib_cells $hold_delay_cells]
    lassign [new_cells $before] cells area
    record_figure eco hold_cells_added_after_recovery $cells
    record_figure eco nets_routed_again_after_recovery [place_and_route_changes {}]
  } else {
    record_figure eco hold_cells_added_after_recovery 0
  }
}

# Time the partitions' budgets once more on the wires as routed
if {[info exists block_levels]} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  foreach side {outputs inputs} {
    record_budget_figures budget_${side}_after [annotate_partition_budgets eco_${side}_after $side]
    if {[worst_slack -max -corner ss] < 0} {
      error "setup misses a partition budget ($side) by [format %.1f [worst_slack -max -corner ss]] ps at SS on the wires as routed"
    }
    sta::remove_delay_slew_annotations
  }
}
save_stage eco
