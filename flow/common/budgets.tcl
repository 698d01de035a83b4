# Partition budgets at the top
#
# A partition's SDC gives its port budgets against the mean clock arrival of
# its registers (Mrigal-AFF partition budgets). The partition is closed against
# them, and the chip holds them when flat timing, with the partitions' own
# registers, finds each budget met at the partition's pins. The top's own
# repair times the partitions from their timing views, whose arcs are the
# partitions' real delays; a real output that changes later than its budget
# allows then hides a top path that breaks the budget. These procedures let the
# top's repair see each budget instead, wherever it is stricter than the real
# arc: they write an SDF file that sets each partition output's clock-to-output
# arc and each input's setup and hold check to what the budget allows, from
# the arrival at the partition's clock pin and the mean of its registers, and
# leave the arcs that are stricter as they are.
#
# On release 1.3's routed top these slacks came within about 2 ps of the
# margins that flat timing gives, or under them, but for paths to and from
# the die's own pins: the die's SDC counts its delays from the register nearest
# the mean, which flat timing picks among every register of the chip and the
# top among its own, and the two differed by up to 18 ps (run record Release
# 1.3: partition budgets and hold cells).

# The mean clock arrival of a level's rising-edge registers, midway between
# early and late, SRAMs left out, as the flat-timing figures take it. In the
# session of a timing view the clock port's arrival is 0, since the views' SDC
# drops the source latency, so this is the mean from the clock port.
proc register_clock_midway {clock} {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      continue
    }
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "no rising-edge register of $clock is clocked"
  }
  return [expr {$sum / $count}]
}

# Read a partition's budgets from its SDC, which runs in a safe interpreter
# where the delay commands only record their values. Returns a dict with the
# entries {direction side value objects}, in the SDC's order, and the ports
# that case analysis holds constant.
proc budget_sdc_entries {sdc} {
  set ::budget_reader_entries {}
  set ::budget_reader_constants {}
  set reader [interp create -safe]
  foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
                   set_timing_derate set_driving_cell set_load source
                   set_max_transition set_false_path set_max_delay set_min_delay
                   set_multicycle_path set_disable_timing get_clocks get_lib_cells get_pins
                   all_clocks set_clock_groups set_input_transition} {
    $reader alias $command budget_reader_ignore
  }
  $reader alias get_ports budget_reader_ports
  $reader alias set_case_analysis budget_reader_case
  $reader alias all_inputs budget_reader_all input
  $reader alias all_outputs budget_reader_all output
  $reader alias at_mean_arrival budget_reader_reference
  $reader alias set_input_delay budget_reader_record input
  $reader alias set_output_delay budget_reader_record output
  set file [open $sdc]
  set text [read $file]
  close $file
  $reader eval $text
  interp delete $reader
  return [dict create entries $::budget_reader_entries constants $::budget_reader_constants]
}

proc budget_reader_ignore {args} {
  return ""
}

proc budget_reader_ports {args} {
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

proc budget_reader_case {value objects} {
  if {[lindex $objects 0] eq "ports"} {
    lappend ::budget_reader_constants {*}[lindex $objects 1]
  }
  return ""
}

proc budget_reader_all {direction args} {
  return [list all $direction]
}

proc budget_reader_reference {clock} {
  return [list -clock $clock]
}

proc budget_reader_record {direction args} {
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
  if {![string is double -strict $value]} {
    error "budgets: no delay value in set_${direction}_delay $args"
  }
  lappend ::budget_reader_entries [list $direction $side $value [lindex $args end]]
}

# The budget of one port for one side, or nothing: the last entry that names
# it. A port that case analysis holds constant has none.
proc port_budget_value {budgets port direction side} {
  regsub {\[\d+\]$} $port "" base
  foreach pattern [dict get $budgets constants] {
    if {[string match $pattern $base]} {
      return ""
    }
  }
  set found ""
  foreach entry [dict get $budgets entries] {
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
      set found $value
    }
  }
  return $found
}

# The early (min) or late (max) clock arrival at a partition's clock pin at one
# corner, and the clock's slew there, from the clock path of the paths that the
# partition launches. The pin's own properties mix the corners loaded.
proc clock_pin_arrival {pin corner side} {
  tee -quiet -variable text [list report_checks -path_delay $side -corner $corner \
    -from [get_pins $pin] -format full_clock_expanded -fields {slew} -digits 3]
  set number {-?[0-9]+\.[0-9]+}
  set name [string map {[ \\[ ] \\]} $pin]
  foreach line [split $text "\n"] {
    if {[regexp "^\\s*(${number})\\s+(${number})\\s+(${number}) \\^ $name \\(" $line -> slew delay time]} {
      return [list $time $slew]
    }
  }
  error "budgets: no $side clock arrival at $pin at $corner"
}

# Read the arcs and checks of the partition instances from an SDF file that
# write_sdf wrote: a dict by instance of {kind from to edge} -> {min max}, in
# the file's time unit, the unconditional and the conditional arcs apart.
proc budget_read_sdf_arcs {file_name instances} {
  set file [open $file_name]
  set text [read $file]
  close $file
  if {![regexp {\(TIMESCALE 1ps\)} $text]} {
    error "budgets: $file_name is not in ps"
  }
  set arcs [dict create]
  set instance ""
  set cond ""
  set number {-?[0-9.]+(?:[eE][-+]?[0-9]+)?}
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {[regexp {^\(INSTANCE (\S+)\)$} $line -> name]} {
      set instance [expr {$name in $instances ? $name : ""}]
      continue
    }
    if {$instance eq ""} {
      continue
    }
    if {[regexp {^\(COND (\S+)$} $line -> cond_text]} {
      set cond $cond_text
      continue
    }
    if {[regexp "^\\(IOPATH (\\S+) (\\S+) \\((${number})?::(${number})?\\) \\((${number})?::(${number})?\\)\\)" \
           $line -> from to rise_min rise_max fall_min fall_max]} {
      dict set arcs $instance [list iopath $cond $from $to] [list $rise_min $rise_max $fall_min $fall_max]
      set cond ""
      continue
    }
    if {[regexp "^\\((SETUP|HOLD) \\((posedge|negedge) (\\S+)\\) \\(posedge (\\S+)\\) \\((${number})?::(${number})?\\)\\)" \
           $line -> check edge data clock value_min value_max]} {
      dict set arcs $instance [list [string tolower $check] $edge $data $clock] [list $value_min $value_max]
      continue
    }
    set cond ""
  }
  return $arcs
}

# Write the SDF file of one corner that times every partition output, or every
# input (side: outputs or inputs), at its budget where the budget is stricter
# than the real arc. The two sides are timed apart, as flat timing judges each
# budget against the real partition on the other side of a path between two
# partitions. instances: a dict of
# instance -> level; modes: the modes whose budgets hold (the hold side, which no
# period moves, takes the strictest of them); setup_mode and period: the mode
# that the design is timed in and its clock period (ps), for the setup side;
# budgets: a dict of
# level -> mode -> the budgets of budget_sdc_entries; means: a dict of level ->
# the mean register arrival from the level's clock port at this corner (ps);
# real_sdf: the design's own arcs at this corner, from write_sdf; port_fed: the
# partition inputs that only the top's input ports drive. Returns the counts
# of arcs set, by kind.
#
# Flat timing takes an input's budget against the arrival at the pin alone.
# The top's check of a partition input also credits the common part of the
# launching and the capturing clock path; no such part exists where only input
# ports drive the pin, and elsewhere the check allows for the whole spread
# between the early and the late clock arrival at the pin, which the credit can
# never exceed.
proc write_budget_sdf {file_name corner side instances modes setup_mode period budgets means real_sdf uncertainty derate port_fed} {
  lassign $uncertainty setup_uncertainty hold_uncertainty
  lassign $derate early_derate late_derate
  set arcs [budget_read_sdf_arcs $real_sdf [dict keys $instances]]
  set counts [dict create output_min 0 output_max 0 input_hold 0 input_setup 0]
  set file [open $file_name w]
  puts $file "(DELAYFILE\n (SDFVERSION \"3.0\")\n (DESIGN \"[[block] getName]\")\n (DIVIDER /)\n (TIMESCALE 1ps)"
  dict for {instance level} $instances {
    if {![dict exists $arcs $instance]} {
      error "budgets: the design's SDF has no arcs of $instance"
    }
    lassign [clock_pin_arrival $instance/clk $corner min] early early_slew
    lassign [clock_pin_arrival $instance/clk $corner max] late late_slew
    set midway [expr {($early + $late) / 2.0}]
    # The partition's mean from its clock pin at the pin's slew, between the
    # two slews at which its views stage took it
    lassign [dict get $means $level] slew_low mean_low slew_high mean_high
    set slew [expr {($early_slew + $late_slew) / 2.0}]
    set mean [expr {$mean_low + ($mean_high - $mean_low) * ($slew - $slew_low) / ($slew_high - $slew_low)}]
    set delays {}
    set checks {}
    dict for {key values} [dict get $arcs $instance] {
      lassign $key kind
      if {($kind eq "iopath") != ($side eq "outputs")} {
        continue
      }
      if {$kind eq "iopath"} {
        lassign $key kind cond from to
        if {$from ne "clk"} {
          continue
        }
        # The earliest that an output may change, by the strictest budget of
        # the modes, and the latest that it may settle in the timed mode
        set least ""
        foreach mode $modes {
          set value [port_budget_value [dict get $budgets $level $mode] $to output min]
          if {$value ne ""} {
            set arc [expr {($midway - $early + $mean - $value + $hold_uncertainty) / $early_derate}]
            if {$least eq "" || $arc < $least} {
              set least $arc
            }
          }
        }
        set most ""
        set value [port_budget_value [dict get $budgets $level $setup_mode] $to output max]
        if {$value ne ""} {
          set most [expr {($midway - $late + $mean + $period - $setup_uncertainty - $value) / $late_derate}]
        }
        lassign $values rise_min rise_max fall_min fall_max
        set fields {}
        set changed 0
        foreach {real_min real_max} [list $rise_min $rise_max $fall_min $fall_max] {
          set new_min ""
          set new_max ""
          if {$least ne "" && $real_min ne "" && $least < $real_min} {
            set new_min [format %.3f $least]
            dict incr counts output_min
            set changed 1
          }
          if {$most ne "" && $real_max ne "" && $most > $real_max} {
            set new_max [format %.3f $most]
            dict incr counts output_max
            set changed 1
          }
          lappend fields "(${new_min}::${new_max})"
        }
        if {$changed} {
          set path "(IOPATH $from $to [join $fields { }])"
          if {$cond ne ""} {
            set path "(COND $cond $path)"
          }
          lappend delays $path
        }
      } else {
        lassign $key check edge data clock
        if {$clock ne "clk"} {
          continue
        }
        set present [lsearch -all -inline -not -exact $values ""]
        if {[llength $present] == 0} {
          continue
        }
        set real [tcl::mathfunc::max {*}$present]
        # The earliest that an input may change, by the strictest budget of the
        # modes, and the latest in the timed mode
        set needed ""
        if {$check eq "hold"} {
          foreach mode $modes {
            set value [port_budget_value [dict get $budgets $level $mode] $data input min]
            if {$value ne ""} {
              set limit [expr {$midway - $late + $mean + $value - $hold_uncertainty}]
              if {![dict exists $port_fed $instance/$data]} {
                set limit [expr {$limit + $late - $early}]
              }
              if {$needed eq "" || $limit > $needed} {
                set needed $limit
              }
            }
          }
        } else {
          set value [port_budget_value [dict get $budgets $level $setup_mode] $data input max]
          if {$value ne ""} {
            set needed [expr {$early - $midway + $period - $setup_uncertainty - $mean - $value}]
            if {![dict exists $port_fed $instance/$data]} {
              set needed [expr {$needed + $late - $early}]
            }
          }
        }
        if {$needed ne "" && $needed > $real} {
          set text [format %.3f $needed]
          lappend checks "([string toupper $check] ($edge $data) (posedge $clock) (${text}::${text}))"
          dict incr counts input_$check
        }
      }
    }
    if {[llength $delays] + [llength $checks] == 0} {
      continue
    }
    puts $file " (CELL\n  (CELLTYPE \"$level\")\n  (INSTANCE $instance)"
    if {[llength $delays] > 0} {
      puts $file "  (DELAY\n   (ABSOLUTE"
      foreach path $delays {
        puts $file "    $path"
      }
      puts $file "   )\n  )"
    }
    if {[llength $checks] > 0} {
      puts $file "  (TIMINGCHECK"
      foreach check $checks {
        puts $file "    $check"
      }
      puts $file "  )"
    }
    puts $file " )"
  }
  puts $file ")"
  close $file
  return $counts
}

# Read a value of the design's SDC text: the first match of a pattern's group
proc budget_sdc_number {text pattern what} {
  if {![regexp -line $pattern $text -> value]} {
    error "budgets: the SDC gives no $what"
  }
  return $value
}

# Time every partition output, or every input (side: outputs or inputs), of
# the top at its budget where that is stricter than the real arc, at each
# corner loaded: write the design's arcs, then the budgets' SDF, and read it.
# Every file stands in the stage's folder under the given tag. Returns the
# counts of arcs set, by corner and kind. sta::remove_delay_slew_annotations
# takes the budgets off again.
proc annotate_partition_budgets {tag side} {
  if {$side ni {outputs inputs}} {
    error "budgets: no side $side"
  }
  global block_levels out flow_root
  set file [open $::env(FLOW_SDC)]
  set sdc [read $file]
  close $file
  set uncertainty [list \
    [budget_sdc_number $sdc {^\s*set_clock_uncertainty -setup ([0-9.]+) } "setup uncertainty"] \
    [budget_sdc_number $sdc {^\s*set_clock_uncertainty -hold ([0-9.]+) } "hold uncertainty"]]
  set derate [list \
    [budget_sdc_number $sdc {^\s*set_timing_derate -early ([0-9.]+) -cell_delay\s*$} "early cell derate"] \
    [budget_sdc_number $sdc {^\s*set_timing_derate -late ([0-9.]+) -cell_delay\s*$} "late cell derate"]]
  set period [get_property [get_clocks clk] period]

  # The partitions' instances, and their budgets in both modes
  set instances [dict create]
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $block_levels} {
      dict set instances [$inst getName] $master
    }
  }
  # The partition inputs that only the top's input ports drive
  set port_fed [dict create]
  if {$side eq "inputs"} {
    dict for {instance level} $instances {
      foreach pin [get_pins -quiet $instance/* -filter "direction == input"] {
        set starts [get_fanin -to $pin -startpoints_only -flat]
        if {[llength $starts] == 0} {
          continue
        }
        set fed 1
        foreach start $starts {
          if {[llength [get_ports -quiet [get_full_name $start]]] == 0} {
            set fed 0
            break
          }
        }
        if {$fed} {
          dict set port_fed [get_full_name $pin] 1
        }
      }
    }
  }

  set budgets [dict create]
  foreach level $block_levels {
    foreach mode {func shift} {
      dict set budgets $level $mode [budget_sdc_entries $flow_root/constraints/$level.$mode.sdc]
    }
  }

  set counts [dict create]
  foreach corner [lmap corner [sta::corners] {$corner name}] {
    set means [dict create]
    foreach level $block_levels {
      set name $::env(FLOW_BUILD)/$level/${level}_${corner}_clock.txt
      set file [open $name]
      set text [read $file]
      close $file
      set points {}
      foreach line [split $text "\n"] {
        if {[regexp {^clk_register_midway_ps slew ([-0-9.]+) mean ([-0-9.]+)$} $line -> slew mean]} {
          lappend points $slew $mean
        }
      }
      if {[llength $points] != 4} {
        error "budgets: $name gives no two clk_register_midway_ps lines"
      }
      dict set means $level $points
    }
    write_sdf -corner $corner -digits 3 $out/${tag}_real_$corner.sdf
    set result [write_budget_sdf $out/${tag}_budgets_$corner.sdf $corner $side $instances {func shift} func $period \
      $budgets $means $out/${tag}_real_$corner.sdf $uncertainty $derate $port_fed]
    read_sdf -corner $corner $out/${tag}_budgets_$corner.sdf
    dict set counts $corner $result
  }
  return $counts
}
