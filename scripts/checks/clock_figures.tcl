# Clock figures across the levels

set root $::env(FLOW_ROOT)
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set data $::env(CHECK_DATA)
set report_dir $::env(CHECK_OUT)
set level $::env(CHECK_LEVEL)
file mkdir $report_dir
set tag $level/$mode/[string tolower $corner]
set failures 0

# Give the platform file the names that it reads
set ::env(FLOW_LEVEL) $level
set ::env(FLOW_OUT) $data
source $root/flow/common/platform.tcl

set insertion_limit 600.0
set skew_limit 100.0
set pin_slew_limit 60.0
set partition_level [dict create u_port0 aff_port u_port1 aff_port u_port2 aff_port \
  u_port3 aff_port u_release aff_release]
if {$level eq "mrigal_aff"} {
  set partitions [dict keys $partition_level]
  set levels {aff_port aff_release mrigal_aff}
} else {
  set partitions {}
  set levels [list $level]
}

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
    puts "clock_figures $tag: $failures items failed"
    exit 1
  }
  puts "clock_figures $tag: every item passed"
  exit 0
}

# Read the kit at one corner and the levels' netlists and parasitics
puts "clock_figures $tag: reading the $corner Liberty"
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
foreach name $levels {
  foreach file [list $data/$name.v $data/$name.spef $data/$name.source] {
    if {![file exists $file]} {
      verdict inputs/$tag 0 "$file is missing"
      finish
    }
  }
  set file [open $data/$name.source]
  set stage [string trim [read $file]]
  close $file
  if {$stage eq "place"} {
    verdict tree/$tag 0 "$name has no clock tree yet (placed data), so nothing can be measured"
    finish
  }
  read_verilog $data/$name.v
  if {[file exists $data/$name.faults]} {
    set file [open $data/$name.faults]
    puts "note: $name was extracted in spite of layout faults ([string trim [read $file]])"
    close $file
  }
}
link_design $level
dict for {instance partition} $partition_level {
  if {$instance in $partitions} {
    read_spef -path $instance $data/$partition.spef
  }
}
read_spef $data/$level.spef
puts "clock_figures $tag: $level linked, parasitics extracted from the $stage database"

# A net across a partition's edge takes its wires from two files; a timer that
# does not join them annotates its driver in part and times it with no wire,
# the partitions' clock pins among them, so any such driver fails the run
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  verdict parasitics/$tag 0 "no count of annotated drivers in: [string trim $text]"
  finish
}
verdict parasitics/$tag [expr {$partial == 0}] "$partial drivers with parasitics in part"

# Read the level's SDC with the tree built
set ::clock_tree_built 1
cd $root
set sdc $root/constraints/$level.$mode.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]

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

# Take a clock-path slew limit from the SDC, if it sets one
set file [open $sdc]
set clock_path_limit ""
foreach line [split [read $file] \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]
      && [regexp {\s([0-9.]+)\s} $line -> value]} {
    set clock_path_limit $value
  }
}
close $file
if {$clock_path_limit eq ""} {
  puts "clock_figures $tag: the SDC sets no clock-path slew limit"
} else {
  puts "clock_figures $tag: the SDC limits clock-path slew to $clock_path_limit ps"
}

proc number {pin property} {
  set value [get_property $pin $property]
  if {[string is double -strict $value] && abs($value) < 1e9} {
    return $value
  }
  return ""
}

# Map each partition's inner port nets to its pins, to step out of it
set port_of_net [dict create]
foreach instance $partitions {
  foreach pin [get_pins -filter "direction == input" $instance/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    set inner [get_nets -quiet $instance/$port]
    if {[llength $inner] > 0} {
      dict set port_of_net [get_full_name $inner] $pin
    }
  }
}

# Walk back from a clock pin to the clock port, counting the cells on the
# way and keeping every pin passed for the slew check
set depth_of_net [dict create]
set tree_pins [dict create]
proc net_depth {net} {
  global depth_of_net port_of_net tree_pins
  set name [get_full_name $net]
  if {[dict exists $depth_of_net $name]} {
    return [dict get $depth_of_net $name]
  }
  set depth 0
  set driver ""
  foreach pin [get_pins -of_objects $net] {
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "output"} {
      set driver $pin
      break
    }
  }
  if {$driver ne ""} {
    dict set tree_pins [get_full_name $driver] $driver
    set cell [get_cells -of_objects $driver]
    set input ""
    foreach candidate {CLK A} {
      set found [get_pins -quiet [get_full_name $cell]/$candidate]
      if {[llength $found] > 0} {
        set input $found
        break
      }
    }
    if {$input ne ""} {
      dict set tree_pins [get_full_name $input] $input
      set depth [expr {[net_depth [get_nets -of_objects $input]] + 1}]
    }
  } elseif {[dict exists $port_of_net $name]} {
    set depth [net_depth [get_nets -of_objects [dict get $port_of_net $name]]]
  }
  dict set depth_of_net $name $depth
  return $depth
}

# Collect the clock pins of every flop, latch and SRAM on clk
set sinks {}
foreach pin [all_registers -clock clk -clock_pins] {
  lappend sinks $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] {
  set pin [get_pins [get_full_name $cell]/clk]
  if {[lsearch -exact $sinks $pin] < 0} {
    lappend sinks $pin
  }
}
puts "clock_figures $tag: [llength $sinks] clock pins on clk"

# Gather arrival, slew and depth of each clock pin by group
set groups [dict create]
set worst_pin_slew 0.0
set worst_pin_slew_name ""
foreach pin $sinks {
  set name [get_full_name $pin]
  set group [lindex [split $name /] 0]
  if {$group ni $partitions} {
    set group [expr {$level eq "mrigal_aff" ? "top" : $level}]
  }
  set late [number $pin arrival_max_rise]
  set early [number $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    dict lappend groups $group [list $name "" "" "" 0 0]
    continue
  }
  set slew [number $pin slew_max]
  set sram [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
  set depth [net_depth [get_nets -of_objects $pin]]
  dict set tree_pins $name $pin
  dict lappend groups $group [list $name $late $early $slew $depth $sram]
  if {$slew ne "" && $slew > $worst_pin_slew} {
    set worst_pin_slew $slew
    set worst_pin_slew_name $name
  }
}

# Write a short table per group and check the limits over all of them
set table_path $report_dir/clock_[string map {/ _} $tag].txt
set table [open $table_path w]
puts $table [format "%-10s %6s %8s %8s %8s %6s %6s %8s %8s %8s" group pins min mean max skew depth \
  sram_min sram_max flop_mean]
set all_late {}
set unclocked 0
set group_figures [dict create]
dict for {group rows} $groups {
  set lates {}
  set flops {}
  set srams {}
  set deepest 0
  foreach row $rows {
    lassign $row name late early slew depth sram
    if {$late eq ""} {
      incr unclocked
      if {$unclocked <= 5} {
        puts "clock_figures $tag: no clock arrival at $name"
      }
      continue
    }
    lappend lates $late
    lappend all_late $late
    set deepest [expr {max($deepest, $depth)}]
    if {$sram} {
      lappend srams $late
    } else {
      lappend flops $late
    }
  }
  if {[llength $lates] == 0} {
    continue
  }
  set minimum [tcl::mathfunc::min {*}$lates]
  set maximum [tcl::mathfunc::max {*}$lates]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}]
  set flop_mean [expr {[llength $flops] ? [tcl::mathop::+ {*}$flops] / [llength $flops] : 0.0}]
  set sram_low [expr {[llength $srams] ? [tcl::mathfunc::min {*}$srams] : 0.0}]
  set sram_high [expr {[llength $srams] ? [tcl::mathfunc::max {*}$srams] : 0.0}]
  puts $table [format "%-10s %6d %8.1f %8.1f %8.1f %6.1f %6d %8s %8s %8.1f" $group [llength $lates] \
    $minimum $mean $maximum [expr {$maximum - $minimum}] $deepest \
    [expr {[llength $srams] ? [format %.1f $sram_low] : "-"}] \
    [expr {[llength $srams] ? [format %.1f $sram_high] : "-"}] $flop_mean]
  figure clock_insertion_max_ps/$tag/$group $maximum
  figure clock_insertion_min_ps/$tag/$group $minimum
  figure clock_depth/$tag/$group $deepest
  if {[llength $srams]} {
    figure clock_sram_minus_flop_mean_ps/$tag/$group [expr {($sram_low + $sram_high) / 2.0 - $flop_mean}]
  }
  dict set group_figures $group [dict create all $lates flops $flops srams $srams]
}
close $table
puts "clock_figures $tag: table in $table_path"
set file [open $table_path]
puts -nonewline [read $file]
close $file

if {$unclocked > 0} {
  verdict clock_arrival/$tag 0 "$unclocked clock pins have no arrival"
}
if {[llength $all_late] == 0} {
  verdict clock_arrival/$tag 0 "no clock pin has an arrival"
  finish
}

# Take the latest arrival on the first cells inside a clock pin
proc pin_arrival {net} {
  set arrival ""
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $net]] {
    set late [number $pin arrival_max_rise]
    if {![get_property $pin is_hierarchical] && $late ne "" && ($arrival eq "" || $late > $arrival)} {
      set arrival $late
    }
  }
  return $arrival
}

# Compare the clock's arrival at each partition's clock pin with the source
# latency that the partition's SDC assumes for it, and keep the arrivals and
# each instance's sinks for the partitions' own reports
if {[llength $partitions] > 0} {
  set placed_path $report_dir/partition_clock_pins_${mode}_[string tolower $corner].txt
  set placed [open $placed_path w]
  puts $placed [format "%-10s %-12s %8s %8s %8s %8s" instance level arrival min mean max]
}
foreach instance $partitions {
  set partition [dict get $partition_level $instance]
  set file [open $root/constraints/$partition.$mode.sdc]
  set budget ""
  regexp {set_clock_latency\s+-source\s+([0-9.]+)} [read $file] -> budget
  close $file
  set arrival [pin_arrival $instance/clk]
  if {$arrival eq "" || ![dict exists $group_figures $instance]} {
    verdict clock_port/$tag/$instance 0 "no clock arrival inside $instance/clk or at its sinks"
    continue
  }
  figure clock_port_arrival_ps/$tag/$instance $arrival
  puts [format "clock_figures %s: clk reaches %s at %.1f ps, its SDC assumes %s ps" $tag $instance $arrival $budget]
  set lates [dict get $group_figures $instance all]
  puts $placed [format "%-10s %-12s %8.1f %8.1f %8.1f %8.1f" $instance $partition $arrival \
    [tcl::mathfunc::min {*}$lates] [expr {[tcl::mathop::+ {*}$lates] / [llength $lates]}] \
    [tcl::mathfunc::max {*}$lates]]
}
if {[llength $partitions] > 0} {
  close $placed
  puts "clock_figures $tag: partition clock pins in $placed_path"
}

# Check insertion and skew over every level, from the die's clock pin
set insertion [tcl::mathfunc::max {*}$all_late]
set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_late]}]
figure clock_insertion_ps/$tag $insertion
figure clock_skew_ps/$tag $skew
verdict clock_insertion/$tag [expr {$insertion <= $insertion_limit}] \
  [format "%.1f ps, limit %.0f" $insertion $insertion_limit]
verdict clock_skew/$tag [expr {$skew <= $skew_limit}] [format "%.1f ps, limit %.0f" $skew $skew_limit]

# Check the slew at every clock pin, and on the tree against the SDC's limit
figure clock_pin_slew_ps/$tag $worst_pin_slew
verdict clock_pin_slew/$tag [expr {$worst_pin_slew <= $pin_slew_limit}] \
  [format "%.1f ps at %s, limit %.0f" $worst_pin_slew $worst_pin_slew_name $pin_slew_limit]
set worst_tree_slew 0.0
set worst_tree_name ""
dict for {name pin} $tree_pins {
  set slew [number $pin slew_max]
  if {$slew ne "" && $slew > $worst_tree_slew} {
    set worst_tree_slew $slew
    set worst_tree_name $name
  }
}
figure clock_tree_slew_ps/$tag $worst_tree_slew
puts "clock_figures $tag: [dict size $tree_pins] pins on the tree, worst slew $worst_tree_slew ps at $worst_tree_name"
if {$clock_path_limit ne ""} {
  verdict clock_tree_slew/$tag [expr {$worst_tree_slew <= $clock_path_limit}] \
    [format "%.1f ps at %s, limit %s" $worst_tree_slew $worst_tree_name $clock_path_limit]
}

# Leave the top here, since the rest reports one partition alone
if {$level eq "mrigal_aff"} {
  finish
}
set report [open $table_path a]

# Read the source latency that the SDC gives the clock pin
set budget ""
sta::with_output_to_variable latency_text {
  report_clock_latency
}
regexp {(?n)^\s*[0-9.]+\s+([0-9.]+)\s+source latency} $latency_text -> budget
set port_arrival [pin_arrival clk]
if {$budget eq "" || $port_arrival eq ""} {
  verdict clock_pin/$tag 0 "no source latency in the SDC or no arrival inside clk"
  finish
}

# Count the own tree from the first cells inside the clock pin. In the
# partition alone this arrival also holds the input driver that the SDC sets.
puts $report ""
puts $report [format "own tree from the clock pin, which clk reaches at %.1f ps (source latency %.1f ps and input driver)" \
  $port_arrival $budget]
puts $report [format "%-10s %6s %8s %8s %8s %6s" sinks pins min mean max skew]
set figures [dict get $group_figures $level]
foreach kind {flops srams all} {
  set lates [dict get $figures $kind]
  if {[llength $lates] == 0} {
    puts $report [format "%-10s %6d %8s %8s %8s %6s" $kind 0 - - - -]
    continue
  }
  set low [expr {[tcl::mathfunc::min {*}$lates] - $port_arrival}]
  set high [expr {[tcl::mathfunc::max {*}$lates] - $port_arrival}]
  set mean [expr {[tcl::mathop::+ {*}$lates] / [llength $lates] - $port_arrival}]
  puts $report [format "%-10s %6d %8.1f %8.1f %8.1f %6.1f" $kind [llength $lates] $low $mean $high \
    [expr {$high - $low}]]
  figure clock_own_tree_min_ps/$tag/$kind $low
  figure clock_own_tree_max_ps/$tag/$kind $high
}

# Hold every SRAM clock pin within 40 ps of every flop, the clock spread that
# the SRAM's setup and hold margins were derived with
set sram_count [dict get {aff_port 8 aff_release 0} $level]
set sram_spread_limit 40.0
set flops [dict get $figures flops]
set srams [dict get $figures srams]
puts $report ""
if {[llength $srams] != $sram_count || [llength $flops] == 0} {
  verdict clock_sram_pins/$tag 0 "[llength $srams] SRAM and [llength $flops] flop clock pins, $sram_count SRAMs expected"
} elseif {$sram_count == 0} {
  puts $report "sram clock pins against the flops: $level has no SRAM"
} else {
  set flop_mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
  set flop_low [tcl::mathfunc::min {*}$flops]
  set flop_high [tcl::mathfunc::max {*}$flops]
  set sram_low [tcl::mathfunc::min {*}$srams]
  set sram_high [tcl::mathfunc::max {*}$srams]
  set spread [expr {max($sram_high - $flop_low, $flop_high - $sram_low)}]
  set passed [expr {$spread <= $sram_spread_limit}]
  puts $report "sram clock pins against the flops' mean, and the widest gap between an SRAM and a flop"
  puts $report [format "%-10s %8s %8s %8s %8s %8s %6s %6s" group sram_min sram_max flop_min flop_max spread limit \
    result]
  puts $report [format "%-10s %+8.1f %+8.1f %+8.1f %+8.1f %8.1f %6.0f %6s" $level [expr {$sram_low - $flop_mean}] \
    [expr {$sram_high - $flop_mean}] [expr {$flop_low - $flop_mean}] [expr {$flop_high - $flop_mean}] \
    $spread $sram_spread_limit [expr {$passed ? "PASS" : "FAIL"}]]
  figure clock_sram_min_minus_flop_mean_ps/$tag [expr {$sram_low - $flop_mean}]
  figure clock_sram_max_minus_flop_mean_ps/$tag [expr {$sram_high - $flop_mean}]
  figure clock_sram_flop_spread_ps/$tag $spread
  verdict clock_sram_spread/$tag $passed [format "%.1f ps, limit %.0f" $spread $sram_spread_limit]
  if {$sram_high > $flop_high || $sram_low < $flop_low} {
    puts [format "clock_figures %s: SRAM clock pins at %.1f to %.1f ps lie outside the flops' %.1f to %.1f ps" \
      $tag $sram_low $sram_high $flop_low $flop_high]
  }
}

# Read the top's arrival at each placed instance of this partition, written
# by the top's own run in the same mode and corner
set placed_path ""
if {[info exists ::env(CHECK_PLACED)]} {
  set placed_path $::env(CHECK_PLACED)/partition_clock_pins_${mode}_[string tolower $corner].txt
}
if {$placed_path eq "" || ![file exists $placed_path]} {
  verdict inputs/$tag 0 "no partition clock pins from the top's run ('$placed_path')"
  close $report
  finish
}
set file [open $placed_path]
set lines [split [string trim [read $file]] \n]
close $file
set placed_rows [dict create]
if {[lindex $lines 0] ne [format "%-10s %-12s %8s %8s %8s %8s" instance level arrival min mean max]} {
  verdict placed/$tag 0 "$placed_path: unparsed header '[lindex $lines 0]'"
}
foreach line [lrange $lines 1 end] {
  set fields [regexp -inline -all {\S+} $line]
  set numbers [lrange $fields 2 end]
  if {[llength $fields] != 6 || [lsearch -not -regexp $numbers {^-?[0-9]+\.[0-9]$}] >= 0} {
    verdict placed/$tag 0 "$placed_path: unparsed line '$line'"
    continue
  }
  if {[lindex $fields 1] eq $level} {
    dict set placed_rows [lindex $fields 0] $numbers
  }
}

# Compare each instance's clock pin with the budget. The budget is an SS
# figure with the late derate, so the fast corner is reported without a verdict.
# The 20 ps each way is about the room between the planned skew across the
# levels (78 ps) and the 100 ps limit, since an offset moves every sink.
set latency_tolerance 20.0
puts $report ""
puts $report [format "clock pin as placed in mrigal_aff, against the source latency of %.1f ps (tolerance %.0f ps at SS)" \
  $budget $latency_tolerance]
puts $report [format "%-10s %8s %8s %8s %8s %6s" instance arrival offset tree_min tree_max result]
dict for {instance partition} $partition_level {
  if {$partition ne $level} {
    continue
  }
  if {![dict exists $placed_rows $instance]} {
    verdict placed/$tag/$instance 0 "$placed_path has no row for $instance"
    continue
  }
  lassign [dict get $placed_rows $instance] arrival low mean high
  set offset [expr {$arrival - $budget}]
  set result -
  if {$corner eq "SS"} {
    set passed [expr {abs($offset) <= $latency_tolerance}]
    set result [expr {$passed ? "PASS" : "FAIL"}]
    verdict clock_pin_budget/$tag/$instance $passed [format "%.1f ps, budget %.1f ps, tolerance %.0f ps" \
      $arrival $budget $latency_tolerance]
  }
  puts $report [format "%-10s %8.1f %+8.1f %8.1f %8.1f %6s" $instance $arrival $offset \
    [expr {$low - $arrival}] [expr {$high - $arrival}] $result]
  figure clock_pin_offset_ps/$tag/$instance $offset
}
if {$corner ne "SS"} {
  puts $report "note: the budget is stated at SS, so the arrivals at $corner are given without a verdict"
}
close $report

# Print the partition's sections as written
set file [open $table_path]
set text [read $file]
close $file
puts -nonewline [string range $text [string first "\n\n" $text]+1 end]

finish
