# Flat timing across the levels

set root $::env(FLOW_ROOT)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set data $::env(CHECK_DATA)
set report_dir $::env(CHECK_OUT)
file mkdir $report_dir
set tag $mode/[string tolower $corner]
set failures 0

# Give the platform file the names that it reads
set ::env(FLOW_LEVEL) mrigal_aff
set ::env(FLOW_OUT) $data
source $root/flow/common/platform.tcl

set ports {u_port0 u_port1 u_port2 u_port3}
set partitions [concat $ports u_release]
set partition_level [dict create u_port0 aff_port u_port1 aff_port u_port2 aff_port \
  u_port3 aff_port u_release aff_release]
set setup_uncertainty 30.0
set hold_uncertainty 10.0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name $detail"
  } else {
    incr failures
    puts "FAIL $name $detail"
  }
}

proc figure {name value} {
  puts [format "FIGURE %s %.1f" $name $value]
}

proc finish {} {
  global failures tag
  if {$failures > 0} {
    puts "flat_timing $tag: $failures items failed"
    exit 1
  }
  puts "flat_timing $tag: every item passed"
  exit 0
}

# Read the kit at one corner
puts "flat_timing $tag: reading the $corner Liberty"
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}

# Read every level's netlist, the partitions first, and link the top flat
foreach level {aff_port aff_release mrigal_aff} {
  foreach file [list $data/$level.v $data/$level.spef $data/$level.source] {
    if {![file exists $file]} {
      verdict inputs/$tag 0 "$file is missing"
      finish
    }
  }
}
set stages {}
foreach level {aff_port aff_release mrigal_aff} {
  set file [open $data/$level.source]
  lappend stages [string trim [read $file]]
  close $file
  read_verilog $data/$level.v
  if {[file exists $data/$level.faults]} {
    set file [open $data/$level.faults]
    puts "note: $level was extracted in spite of layout faults ([string trim [read $file]])"
    close $file
  }
}
link_design mrigal_aff
set stage [lindex $stages 0]
if {[llength [lsort -unique $stages]] != 1} {
  verdict inputs/$tag 0 "the levels come from different stages: $stages"
  finish
}
puts "flat_timing $tag: linked mrigal_aff from $stage netlists"

# Read the parasitics, each partition's once for every instance
foreach instance $partitions {
  read_spef -path $instance $data/[dict get $partition_level $instance].spef
}
read_spef $data/mrigal_aff.spef
if {$stage eq "place"} {
  puts "note: parasitics are estimated from placement, and clocks are ideal until the tree is built"
} else {
  puts "note: parasitics are extracted from the $stage database"
  set ::clock_tree_built 1
}

# Read the top's constraints for the mode
cd $root
read_sdc $root/constraints/mrigal_aff.$mode.sdc
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}

# Move the shift mode's scan_en = 1 from the port to the scan flops. OpenSTA
# passes no rising edge through a clock gate whose test enable is held at 1,
# which would leave every gated register untimed, so the gates' test enables
# are left free and timed as gating checks instead.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend enables [get_pins [get_full_name $cell]/SE]
  }
  set_case_analysis 1 $enables
  puts "note: scan_en is held at 1 on [llength $enables] scan flops rather than at its port"
}

# Widen the SRAM's typical view as the port's SDC does, because the top's SDC
# never names the macro.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Count the drivers without parasitics. A net across a partition's edge takes
# its wires from two files, the partition's and the top's; a timer that does
# not join them annotates its driver in part and times the net with no wire at
# all, so any such driver fails the run.
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  verdict parasitics/$tag 0 "no count of annotated drivers in: [string trim $text]"
  finish
}
puts "flat_timing $tag: $unannotated drivers without parasitics (ports and tie cells)"
verdict parasitics/$tag [expr {$partial == 0}] "$partial drivers with parasitics in part"

# Append a timer report to the path report
proc append_report {command} {
  global path_report
  with_output_to_variable text $command
  set file [open $path_report a]
  puts $file $text
  close $file
}

# Report the worst setup and hold at each capturing clock, from the worst path
# of every path group
set path_report $report_dir/[string map {/ _} $tag]_paths.rpt
close [open $path_report w]
puts "flat_timing $tag: worst slack per capturing clock"
foreach {side label} {max setup min hold} {
  set worst [dict create]
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    set clock [$end target_clk]
    set name [expr {$clock eq "NULL" ? "unclocked" : [sta::get_name $clock]}]
    set slack [expr {[$end slack] * 1e12}]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  if {[dict size $worst] == 0} {
    verdict flat_$label/$tag 0 "no timed path"
  }
  dict for {name slack} $worst {
    figure flat_${label}_slack_ps/$tag/$name $slack
    verdict flat_$label/$tag/$name [expr {$slack >= 0}] [format "worst %.1f ps" $slack]
    if {$slack < 0} {
      append_report [list report_checks -path_delay $side -group_path_count 5 -slack_max 0]
    }
  }
}

# Report the worst paths into and out of each partition
puts "flat_timing $tag: worst slack across partition boundaries"
foreach instance $partitions {
  set inputs [get_pins -filter "direction == input" $instance/*]
  set outputs [get_pins -filter "direction == output" $instance/*]
  foreach {direction pins} [list into $inputs out_of $outputs] {
    foreach {side label} {max setup min hold} {
      set worst ""
      foreach end [find_timing_paths -through $pins -path_delay $side -group_path_count 1] {
        set slack [expr {[$end slack] * 1e12}]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
      if {$worst eq ""} {
        verdict boundary_$label/$tag/${direction}_$instance 0 "no timed path"
        continue
      }
      figure boundary_${label}_slack_ps/$tag/${direction}_$instance $worst
      verdict boundary_$label/$tag/${direction}_$instance [expr {$worst >= 0}] [format "worst %.1f ps" $worst]
      if {$worst < 0} {
        append_report [list report_checks -through $pins -path_delay $side]
      }
    }
  }
}

# Read a partition's port budgets from its SDC. The SDC runs in a safe
# interpreter where the delay commands only record their values.
proc budget_ignore {args} {
  return ""
}

proc budget_ports {args} {
  set patterns {}
  for {set index 0} {$index < [llength $args]} {incr index} {
    set word [lindex $args $index]
    if {$word eq "-filter"} {
      incr index
    } elseif {![string match -* $word]} {
      lappend patterns {*}$word
    }
  }
  return [list ports $patterns]
}

proc budget_case {value objects} {
  global budget_constants
  if {[lindex $objects 0] eq "ports"} {
    lappend budget_constants {*}[lindex $objects 1]
  }
  return ""
}

proc budget_all {direction args} {
  return [list all $direction]
}

proc budget_reference {clock} {
  return [list -clock $clock]
}

proc budget_record {direction args} {
  global budget_entries
  set side both
  set value ""
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -max {set side max}
      -min {set side min}
      -clock - -reference_pin - -clock_fall - -network_latency_included - -source_latency_included {
        if {$word in {-clock -reference_pin}} {
          incr index
        }
      }
      -add_delay {}
      default {set value $word}
    }
  }
  lappend budget_entries [list $direction $side $value [lindex $args end]]
}

proc read_budgets {sdc} {
  global budget_entries budget_constants
  set budget_entries {}
  set budget_constants {}
  set reader [interp create -safe]
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_timing_derate set_driving_cell set_load source
                   set_max_transition set_false_path set_max_delay set_min_delay
                   set_multicycle_path set_disable_timing get_clocks get_lib_cells get_pins
                   all_clocks set_clock_groups set_input_transition} {
    $reader alias $command budget_ignore
  }
  $reader alias get_ports budget_ports
  $reader alias set_case_analysis budget_case
  $reader alias all_inputs budget_all input
  $reader alias all_outputs budget_all output
  $reader alias at_mean_arrival budget_reference
  $reader alias set_input_delay budget_record input
  $reader alias set_output_delay budget_record output
  set file [open $sdc]
  set text [read $file]
  close $file
  $reader eval $text
  interp delete $reader
  return $budget_entries
}

# Find the budget of one port: the last entry of the SDC that names it
proc port_budget {entries port direction side} {
  regsub {\[\d+\]$} $port "" base
  set found ""
  foreach entry $entries {
    lassign $entry entry_direction entry_side value objects
    if {$entry_direction ne $direction || ($entry_side ne $side && $entry_side ne "both")} {
      continue
    }
    lassign $objects kind patterns
    set match 0
    if {$kind eq "all"} {
      set match [expr {$patterns eq $direction && $base ne "clk"}]
    } else {
      foreach pattern $patterns {
        if {[string match $pattern $base] || [string match $pattern $port]} {
          set match 1
        }
      }
    }
    if {$match} {
      set found [list $value $objects]
    }
  }
  return $found
}

# Read a timing property, or nothing where it is unset, infinite or NaN
proc property_number {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value] && ![catch {expr {abs($value) < 1e9}} finite] && $finite} {
    return $value
  }
  return ""
}

# Average the clock arrival at the rising-edge registers of one instance,
# midway between early and late. Ideal clocks count as 0, because the timer
# still keeps propagated times at their pins.
proc mean_arrival {prefix} {
  global register_pins partitions stage
  if {$stage eq "place"} {
    return 0.0
  }
  set sum 0.0
  set count 0
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {$prefix ne "" && ![string match $prefix/* $name]} {
      continue
    }
    if {$prefix eq "" && [lindex [split $name /] 0] in $partitions} {
      continue
    }
    set late [property_number $pin arrival_max_rise]
    set early [property_number $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} {
      continue
    }
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

set register_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
set period [get_property [get_clocks clk] period]
set top_mean [mean_arrival ""]
figure clock_mean_arrival_ps/$tag/top $top_mean

# Hold every partition port budget against the flat times in each context.
# Input budgets are taken at the first cell inside the partition and output
# budgets at the last, so the partition's own wire to its pin counts against
# the budget.
puts "flat_timing $tag: partition budgets against flat arrival and required times"
foreach instance $partitions {
  set level [dict get $partition_level $instance]
  set sdc $root/constraints/$level.$mode.sdc
  if {[info exists ::env(CHECK_SDC_$level)]} {
    set sdc [string map [list MODE $mode] $::env(CHECK_SDC_$level)]
  }
  set entries [read_budgets $sdc]
  set constants $budget_constants
  set mean [mean_arrival $instance]
  if {$mean eq ""} {
    verdict budget/$tag/$instance/clock 0 "no register of $instance is clocked"
    continue
  }
  figure clock_mean_arrival_ps/$tag/$instance $mean

  # Collect the worst effective delay of each budget entry
  set worst [dict create]
  set untimed {}
  set unmapped {}
  set unloaded {}
  foreach pin [get_pins $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port eq "clk"} {
      continue
    }
    set direction [get_property $pin direction]

    # Skip a port that the partition's SDC holds constant
    regsub {\[\d+\]$} $port "" base
    set constant 0
    foreach pattern $constants {
      if {[string match $pattern $base]} {
        set constant 1
      }
    }
    if {$constant} {
      continue
    }
    set inner [get_nets -quiet $instance/$port]
    if {[llength $inner] == 0} {
      lappend unmapped $port
      continue
    }
    set leaves {}
    foreach leaf [get_pins -of_objects $inner] {
      if {[get_property $leaf is_hierarchical]} {
        continue
      }
      if {[get_property $leaf direction] eq ($direction eq "input" ? "input" : "output")} {
        lappend leaves $leaf
      }
    }
    if {[llength $leaves] == 0} {
      if {$direction eq "input"} {
        lappend unloaded $port
      } else {
        lappend unmapped $port
      }
      continue
    }
    foreach side {max min} {
      set budget [port_budget $entries $port $direction $side]
      if {$budget eq ""} {
        continue
      }
      lassign $budget value objects
      set effective ""
      foreach leaf $leaves {
        foreach edge {rise fall} {
          set arrival [property_number $leaf arrival_${side}_$edge]
          set slack [property_number $leaf slack_${side}_$edge]
          if {$arrival eq ""} {
            continue
          }
          if {$direction eq "input"} {
            set delay [expr {$arrival - $mean}]
          } else {
            if {$slack eq ""} {
              continue
            }
            if {$side eq "max"} {
              set delay [expr {$mean + $period - $setup_uncertainty - ($arrival + $slack)}]
            } else {
              set delay [expr {$mean + $hold_uncertainty - ($arrival - $slack)}]
            }
          }
          set worse [expr {$side eq "max" ? $delay > $effective : $delay < $effective}]
          if {$effective eq "" || $worse} {
            set effective $delay
          }
        }
      }
      if {$effective eq ""} {
        lappend untimed $port/$side
        continue
      }
      set key [list $direction $side $objects $value]
      if {![dict exists $worst $key]} {
        dict set worst $key [list $effective $port]
      } else {
        set previous [lindex [dict get $worst $key] 0]
        if {($side eq "max" && $effective > $previous) || ($side eq "min" && $effective < $previous)} {
          dict set worst $key [list $effective $port]
        }
      }
    }
  }
  if {[llength $unmapped] > 0} {
    verdict budget/$tag/$instance/pins 0 "no net or driver inside for [lrange $unmapped 0 9]"
  }
  if {[llength $unloaded] > 0} {
    puts "flat_timing $tag: $instance leaves inputs unread: [lrange $unloaded 0 9]"
  }
  if {[llength $untimed] > 0} {
    puts "flat_timing $tag: $instance has budgets on untimed pins: [lrange $untimed 0 9]"
  }

  # Compare each with its budget
  dict for {key result} $worst {
    lassign $key direction side objects value
    lassign $result effective port
    set label [string map {" " ,} [lindex $objects 1]]
    if {[lindex $objects 0] eq "all"} {
      set label "all_${direction}s"
    }
    set name budget/$tag/$instance/${direction}_${side}/$label
    figure ${name}_ps $effective
    if {$side eq "max"} {
      verdict $name [expr {$effective <= $value}] [format "%.1f ps at %s, budget %s" $effective $port $value]
    } else {
      verdict $name [expr {$effective >= $value}] [format "%.1f ps at %s, budget %s" $effective $port $value]
    }
  }
}

finish
