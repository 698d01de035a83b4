# Where the port's hold cells sit, by endpoint group, and what each group needs
#
# Runs in the timer, on the routed data of check-data, at one corner and mode:
#   CHECK_CONTEXT=alone  the port with its own SDC
#   CHECK_CONTEXT=flat   the top with every partition, each port instance in turn
# For every hold cell of the port (hold<N> or a delay cell, as the cell figures
# count them) it takes the worst hold path through the cell's output and
# classifies it by its start and end:
#   scan     ends on a scan input, or starts at scan_in or scan_en
#   link     starts at lnk_*
#   sram     starts at an SRAM output (the read path)
#   control  starts at rst_n, link_en, init_*, err_clear or rd_*
#   other    the rest (register to register, SRAM inputs, outputs)
# The padding of a path is the delay from the input of its first hold cell to
# the output of its last; the slack without it is what the group would have
# without hold cells. The capturing registers' clock arrival is given against
# the mean arrival of the port's registers, which the port's budgets count
# from, and in flat timing against the top's mean, which the link's budget at
# the die pins counts from.

set root $::env(FLOW_ROOT)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set context $::env(CHECK_CONTEXT)
set data $::env(CHECK_DATA)
set report_dir $::env(CHECK_OUT)
file mkdir $report_dir
set tag $context/$mode/[string tolower $corner]

set ::env(FLOW_LEVEL) aff_port
set ::env(FLOW_OUT) $data
source $root/flow/common/platform.tcl

proc fail {text} {
  global tag
  puts "FAIL hold_groups/$tag $text"
  exit 1
}

# Flat timing reads the groups of the port alone
set group_file $report_dir/groups_$mode.txt
if {$context ne "alone" && ![file exists $group_file]} {
  fail "$group_file is missing: run the port alone first"
}

foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
set ::clock_tree_built 1
cd $root
if {$context eq "alone"} {
  foreach file [list $data/aff_port.v $data/aff_port.spef] {
    if {![file exists $file]} { fail "$file is missing" }
  }
  read_verilog $data/aff_port.v
  link_design aff_port
  read_spef $data/aff_port.spef
  read_sdc $root/constraints/aff_port.$mode.sdc
  set instances {""}
} else {
  foreach level {aff_port aff_release mrigal_aff} {
    foreach file [list $data/$level.v $data/$level.spef] {
      if {![file exists $file]} { fail "$file is missing" }
    }
    read_verilog $data/$level.v
  }
  link_design mrigal_aff
  foreach instance {u_port0 u_port1 u_port2 u_port3} {
    read_spef -path $instance $data/aff_port.spef
  }
  read_spef -path u_release $data/aff_release.spef
  read_spef $data/mrigal_aff.spef
  # A net across a partition's edge takes its wires from two files; a timer
  # that does not join them times it with no wire
  with_output_to_variable text {report_parasitic_annotation}
  if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial] || $partial > 0} {
    fail "the nets across the partitions' edges lack their wires: [string trim $text]"
  }
  read_sdc $root/constraints/mrigal_aff.$mode.sdc
  set instances {u_port0 u_port1 u_port2 u_port3}
}
set_propagated_clock [all_clocks]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# In shift mode, hold scan_en at 1 on the scan flops rather than at the port,
# since the timer passes no edge through a clock gate whose test enable is 1
# (as flat timing does)
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set enables {}
  foreach cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
    lappend enables [get_pins [get_full_name $cell]/SE]
  }
  set_case_analysis 1 $enables
}

proc number {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value] && abs($value) < 1e9} {
    return $value
  }
  return ""
}

# Mean clock arrival (midway between early and late) at the rising-edge
# registers under a prefix, SRAMs left out, as the budgets count it
set register_pins {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
proc mean_arrival {prefix} {
  global register_pins instances
  set sum 0.0
  set count 0
  foreach pin $register_pins {
    set name [get_full_name $pin]
    if {$prefix eq "top"} {
      if {[lindex [split $name /] 0] in [concat $instances u_release]} continue
    } elseif {$prefix ne "" && ![string match $prefix/* $name]} {
      continue
    }
    set late [number $pin arrival_max_rise]
    set early [number $pin arrival_min_rise]
    if {$late eq "" || $early eq ""} continue
    set sum [expr {$sum + ($late + $early) / 2.0}]
    incr count
  }
  if {$count == 0} { return "" }
  return [expr {$sum / $count}]
}

# The cell name of a pin's instance, empty for a port
proc pin_ref {pin} {
  if {[$pin is_top_level_port]} { return "" }
  return [[[$pin instance] cell] name]
}

proc classify {start_pin end} {
  set start [get_full_name $start_pin]
  set start_port [lindex [split $start /] end]
  if {[string match */SI $end] || [string match scan_* $start_port]} { return scan }
  if {[string match lnk_* $start_port]} { return link }
  if {[regexp {^(rst_n|link_en|init_|err_clear|rd_)} $start_port]} { return control }
  if {[string match fakeram* [pin_ref $start_pin]]} { return sram }
  return other
}

# The start of a path, given its pins from the clock source: the first data
# port, or register or SRAM output, after the clock network
proc start_of {pins} {
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      if {[get_full_name $pin] ni {clk pclk}} { return $pin }
      continue
    }
    if {[get_property $pin direction] eq "output" && [regexp {^(DFF|SDF|DLL|DHL|fakeram)} [pin_ref $pin]]} {
      return $pin
    }
  }
  return [lindex $pins 0]
}

# Groups from the port alone: each hold cell's group and the end of the worst
# hold path through it, so that every context judges the same ends
set group_names {link sram control scan other}
set cell_group [dict create]
set cell_area [dict create]
set group_ends [dict create]
foreach group $group_names {
  dict set group_ends $group {}
}
if {$context eq "alone"} {
  set port_area 0.0
  foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -of_objects $cell]
    set ref [get_property $lib_cell name]
    if {[string match fakeram* $ref] || [regexp {^(TAPCELL|FILLER|DECAP)} $ref]} continue
    set port_area [expr {$port_area + [get_property $lib_cell area]}]
  }
  set lines {}
  set untimed 0
  foreach cell [get_cells *] {
    set name [get_full_name $cell]
    set ref [get_property $cell ref_name]
    if {!([regexp {^hold\d+$} $name] || [string match HB* $ref])} continue
    set out_pin [get_pins -of_objects $cell -filter "direction == output"]
    set ends [find_timing_paths -through $out_pin -path_delay min -group_path_count 1]
    if {![llength $ends]} {
      incr untimed
      lappend lines [list $name other - [get_property [get_lib_cells -of_objects $cell] area]]
      continue
    }
    set pins [lreverse [[[lindex $ends 0] path] pins]]
    lappend lines [list $name [classify [start_of $pins] [get_full_name [lindex $pins end]]] \
      [get_full_name [lindex $pins end]] [get_property [get_lib_cells -of_objects $cell] area]]
  }
  if {$untimed} {
    puts "note: $untimed hold cells have no timed hold path through them in $mode mode"
  }
  set file [open $group_file w]
  puts $file [format "%.3f" $port_area]
  puts $file [join $lines \n]
  close $file
}
if {![file exists $group_file]} { fail "$group_file is missing: run the port alone first" }
set file [open $group_file]
set lines [split [string trim [read $file]] \n]
close $file
set port_area [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  lassign $line name group end area
  dict set cell_group $name $group
  dict set cell_area $name $area
  if {$end ne "-" && $end ni [dict get $group_ends $group]} {
    dict lappend group_ends $group $end
  }
}

# Padding of a path: from the input of its first hold cell to the output of
# its last
proc padding {pins} {
  set first ""
  set last ""
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set owner [lindex [split [get_full_name $pin] /] end-1]
    if {[regexp {^hold\d+$} $owner] || [string match HB* [pin_ref $pin]]} {
      if {[get_property $pin direction] eq "input" && $first eq ""} { set first $pin }
      if {[get_property $pin direction] eq "output"} { set last $pin }
    }
  }
  if {$first eq "" || $last eq ""} { return 0.0 }
  set in_time [expr {min([number $first arrival_min_rise], [number $first arrival_min_fall])}]
  set out_time [expr {min([number $last arrival_min_rise], [number $last arrival_min_fall])}]
  return [expr {$out_time - $in_time}]
}

set out [open $report_dir/[string map {/ _} $tag].txt w]
proc say {line} {
  global out
  puts $line
  puts $out $line
}
set top_mean ""
if {$context eq "flat"} {
  set top_mean [mean_arrival top]
}
foreach instance $instances {
  set prefix [expr {$instance eq "" ? "" : "$instance/"}]
  set port_mean [mean_arrival [string trimright $prefix /]]
  if {$port_mean eq ""} { fail "no register of the port is clocked" }
  set label [expr {$instance eq "" ? "aff_port" : $instance}]
  set line [format "%s %s: port mean %.1f ps" $tag $label $port_mean]
  if {$top_mean ne ""} {
    append line [format ", top mean %.1f ps (port - top %+.1f ps)" $top_mean [expr {$port_mean - $top_mean}]]
  }
  say $line
  set total_cells 0
  set total_area 0.0
  foreach group $group_names {
    set cells 0
    set area 0.0
    dict for {name member} $cell_group {
      if {$member eq $group} {
        incr cells
        set area [expr {$area + [dict get $cell_area $name]}]
      }
    }
    incr total_cells $cells
    set total_area [expr {$total_area + $area}]
    set ends [dict get $group_ends $group]
    if {$cells == 0} {
      say [format "  %-8s %5d cells" $group 0]
      continue
    }
    set end_pins {}
    set end_ports {}
    foreach end $ends {
      set pin [get_pins -quiet $prefix$end]
      if {[llength $pin]} {
        lappend end_pins $pin
      } elseif {$instance eq ""} {
        set port [get_ports -quiet $end]
        if {![llength $port]} { fail "end $end not found" }
        lappend end_ports $port
      } else {
        # An output of the port ends its path at the top
        lappend end_ports $prefix$end
      }
    }
    set worst_slack ""
    set worst_bare ""
    set pads {}
    set offsets {}
    set top_offsets {}
    set midways {}
    # Each search drops the paths of the one before, so read each at once
    set searches {}
    foreach pin $end_pins {
      lappend searches [list -to $pin]
    }
    foreach port $end_ports {
      if {$instance eq ""} {
        lappend searches [list -to $port]
      } else {
        lappend searches [list -through [get_pins $port]]
      }
    }
    foreach search $searches {
      foreach path_end [find_timing_paths {*}$search -path_delay min -group_path_count 1] {
        set pins [lreverse [[$path_end path] pins]]
        set slack [expr {[$path_end slack] * 1e12}]
        set pad [padding $pins]
        set bare [expr {$slack - $pad}]
        lappend pads $pad
        if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
        if {$worst_bare eq "" || $bare < $worst_bare} { set worst_bare $bare }
        set end_pin [lindex $pins end]
        if {![$end_pin is_top_level_port]} {
          set clock_pin [get_pins -quiet [get_full_name [$end_pin instance]]/CLK]
          if {[llength $clock_pin]} {
            set late [number $clock_pin arrival_max_rise]
            set early [number $clock_pin arrival_min_rise]
            if {$late ne "" && $early ne ""} {
              lappend midways [expr {($late + $early) / 2.0 - $port_mean}]
              lappend offsets [expr {$late - $port_mean}]
              if {$top_mean ne ""} { lappend top_offsets [expr {$late - $top_mean}] }
            }
          }
        }

      }
    }
    if {$worst_slack eq ""} { fail "no hold path to the $group ends under '$prefix'" }
    set span "-"
    if {[llength $offsets]} {
      set offsets [lsort -real $offsets]
      set span [format "%+.1f to %+.1f" [lindex $offsets 0] [lindex $offsets end]]
    }
    set pads [lsort -real $pads]
    set midway "-"
    if {[llength $midways]} {
      set midways [lsort -real $midways]
      set midway [format "%+.1f to %+.1f" [lindex $midways 0] [lindex $midways end]]
    }
    set line [format "  %-8s %5d cells %6.1f um2 (%.2f%%) %4d ends: worst hold %+.1f ps, %+.1f ps without padding, padding up to %.1f ps; capture clock midway %s, late %s ps from the port's mean" \
      $group $cells $area [expr {100.0 * $area / $port_area}] [expr {[llength $end_pins] + [llength $end_ports]}] $worst_slack $worst_bare \
      [lindex $pads end] $midway $span]
    if {[llength $top_offsets]} {
      set top_offsets [lsort -real $top_offsets]
      append line [format ", %+.1f to %+.1f ps from the top's" [lindex $top_offsets 0] [lindex $top_offsets end]]
    }
    say $line
  }
  say [format "  all      %5d cells %6.1f um2 (%.2f%% of the port's cell area, %.1f um2 without SRAMs, taps and fill)" \
    $total_cells $total_area [expr {100.0 * $total_area / $port_area}] $port_area]
}
close $out
puts "hold_groups $tag: done"
exit 0
