# The partitions' budgets timed at the routed top in the flow's own timer
#
# The top's repair times each partition from its timing views, whose arcs are
# the partition's real delays. This report times every partition pin at its
# budget instead, wherever the budget is stricter than the real arc
# (flow/common/budgets.tcl), on the top's extracted wires at SS and FF, and
# gives the worst slacks with and without the budgets. It is a report and not a
# verdict: flat timing across the levels judges the budgets
# (scripts/checks/flat_timing.tcl). The run record Release 1.3: partition
# budgets and hold cells compares the two.

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
foreach part {grid report} {
  source $flow_root/flow/common/$part.tcl
}
source $flow_root/flow/$level/setup.tcl
source $flow_root/flow/common/budgets.tcl
if {![info exists block_levels]} {
  error "budget_timing: $level holds no partition"
}

read_views {SS FF}
load_stage final
set out $::env(CHECK_OUT)
file mkdir $out
set ::clock_tree_built 1
read_constraints budget_timing
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

proc worst_slacks {label} {
  foreach {corner side} {ss min ff min ss max} {
    set slack [worst_slack -$side -corner $corner]
    puts [format "budget_timing %-8s %s %s worst %.1f ps" $label $corner \
      [expr {$side eq "min" ? "hold " : "setup"}] $slack]
  }
}

worst_slacks real

# Each side apart: the outputs at their budgets against the real inputs, then
# the inputs at theirs against the real outputs
proc side_report {side} {
  global out block_levels
  set counts [annotate_partition_budgets budget_timing_$side $side]
  dict for {corner kinds} $counts {
    dict for {kind count} $kinds {
      puts "budget_timing $side at the budget, $corner: $kind $count"
    }
  }
  worst_slacks $side
  foreach {corner check} {ss min ff min ss max} {
    report_checks -path_delay $check -corner $corner -group_path_count 10 -digits 1 \
      > $out/budget_${side}_${corner}_$check.rpt
  }

  # The worst slack through each group of the side's partition pins
  set groups [dict create]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $block_levels} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set port [[$iterm getMTerm] getName]
      set output [$iterm isOutputSignal]
      if {$port eq "clk" || $output != ($side eq "outputs")} {
        continue
      }
      regsub {\[\d+\]$} $port "" base
      regsub {\d+$} $base "" base
      dict lappend groups "[$inst getName] $base" "[$inst getName]/$port"
    }
  }
  dict for {key pins} $groups {
    foreach {corner check label} {ss min hold ff min hold ss max setup} {
      set worst ""
      foreach end [find_timing_paths -through [get_pins $pins] -path_delay $check -corner $corner -group_path_count 1] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst ne ""} {
        puts [format "budget_timing %s group %-28s %s %-5s %.1f ps" $side $key $corner $label $worst]
      }
    }
  }
  sta::remove_delay_slew_annotations
}
side_report outputs
side_report inputs
puts "budget_timing: done"
