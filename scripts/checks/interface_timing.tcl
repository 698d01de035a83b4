# Interface timing of the top's views against flat timing

set root $::env(FLOW_ROOT)
set report_dir $::env(CHECK_OUT)
file mkdir $report_dir
set step [expr {[info exists ::env(CHECK_STEP)] ? $::env(CHECK_STEP) : "corner"}]
set tag [expr {$step eq "table" ? "table" : [string tolower $::env(CHECK_CORNER)]}]

# Interfaces: ports, direction and clock. The worst input is the one with
# the largest setup or hold arc, the worst output the one with the latest or
# earliest clock-to-output, at the corner that binds each check.
set interfaces {
  links {lnk?_valid lnk?_tag* lnk?_data*} input clk
  credits {lnk?_crd_*} output clk
  stage_core_in {sc_ready} input clk
  stage_core_out {sc_valid sc_data* sc_lane_*} output clk
  apb_in {apb_*} input pclk
  apb_out {apb_*} output pclk
}
set checks {input {setup ss hold ff} output {max ss min ff}}

proc fail {message} {
  global tag
  puts "FAIL interface_timing/$tag $message"
  exit 1
}

proc progress {message} {
  global tag
  puts "interface_timing $tag: $message"
}

# Combine the figures of both corners into the table
if {$step eq "table"} {
  set rows {}
  foreach corner {ss ff} {
    set path $report_dir/interface_$corner.tsv
    if {![file exists $path]} {
      fail "$path is missing"
    }
    set file [open $path]
    foreach line [split [string trim [read $file]] "\n"] {
      if {[llength [split $line "\t"]] != 7} {
        fail "unparsed line in $path: $line"
      }
      lassign [split $line "\t"] interface check pin view flat estimate clock
      dict set rows [list $interface $check] $corner [list $pin $view $flat $estimate]
    }
    close $file
  }
  set table $report_dir/interface_table.txt
  set out [open $table w]
  puts $out [format "%-15s %-6s %-20s %9s %9s %9s %9s" interface check pin view_ss flat_ss view_ff flat_ff]
  dict for {key corners} $rows {
    if {![dict exists $corners ss] || ![dict exists $corners ff]} {
      fail "[join $key /] has figures at one corner only"
    }
    lassign [dict get $corners ss] pin view_ss flat_ss estimate_ss
    lassign [dict get $corners ff] pin_ff view_ff flat_ff estimate_ff
    if {$pin ne $pin_ff} {
      fail "[join $key /] names $pin at SS and $pin_ff at FF"
    }
    set mark [expr {$estimate_ss || $estimate_ff ? " estimate" : ""}]
    puts $out [format "%-15s %-6s %-20s %9.1f %9.1f %9.1f %9.1f%s" {*}$key $pin $view_ss $flat_ss $view_ff $flat_ff $mark]
  }
  close $out
  set file [open $table]
  puts [read $file]
  close $file
  progress "table written to $table"
  exit 0
}

set corner $::env(CHECK_CORNER)
set data $::env(CHECK_DATA)
set view_dir $::env(CHECK_VIEWS)

# Set an attribute of the innermost open group
proc set_attribute {stack_name key value} {
  upvar 1 $stack_name stack
  set attributes [lindex $stack end 2]
  dict set attributes $key $value
  lset stack end 2 $attributes
}

# Read one Liberty view strictly: its lookup templates and the timing groups
# of each pin, each as a dict of its attributes and tables
proc read_view {path} {
  if {![file exists $path]} {
    fail "$path is missing"
  }
  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  set name {[A-Za-z_][A-Za-z0-9_]*}
  set templates [dict create]
  set directions [dict create]
  set pins [dict create]
  set stack {}
  set open ""
  set number 0
  foreach line $lines {
    incr number

    # Join a complex attribute that runs over several lines
    if {$open ne ""} {
      if {[regexp {^\s*(".*")\s*,\s*\\$} $line -> part]} {
        append open " $part,"
        continue
      }
      if {![regexp {^\s*(".*")\s*\)\s*;\s*$} $line -> part]} {
        fail "unparsed line $number of $path: $line"
      }
      set line "$open $part);"
      set open ""
    }

    # Blank lines and comments
    if {[regexp {^\s*$} $line] || [regexp {^\s*/\*.*\*/\s*$} $line]} {
      continue
    }

    # Group start and end
    if {[regexp "^\\s*($name)\\s*\\(\\s*\"?(\[^\")\]*)\"?\\s*\\)\\s*\\x7b\\s*\$" $line -> group argument]} {
      lappend stack [list $group $argument [dict create]]
      continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      if {[llength $stack] == 0} {
        fail "unbalanced brace at line $number of $path"
      }
      lassign [lindex $stack end] group argument attributes
      set stack [lrange $stack 0 end-1]
      lassign [lindex $stack end] parent parent_argument
      if {$group eq "lu_table_template"} {
        dict set templates $argument $attributes
      } elseif {$group eq "pin"} {
        if {![dict exists $attributes direction]} {
          fail "pin $argument has no direction, at line $number of $path"
        }
        dict set directions $argument [dict get $attributes direction]
      } elseif {$group eq "timing"} {
        if {$parent ne "pin"} {
          fail "timing group outside a pin at line $number of $path"
        }
        dict lappend pins $parent_argument $attributes
      } elseif {$parent eq "timing"} {
        dict set attributes template $argument
        set_attribute stack $group $attributes
      }
      continue
    }

    # Simple attributes
    if {[regexp "^\\s*($name)\\s*:\\s*\"?(\[^\";\]*)\"?\\s*;\\s*\$" $line -> key value]} {
      if {[llength $stack] > 0} {
        set_attribute stack $key $value
      }
      continue
    }

    # Complex attributes, of which the tables are kept
    if {[regexp "^\\s*($name)\\s*\\((.*),\\s*\\\\\\s*\$" $line -> key text]} {
      set open "$key ($text,"
      continue
    }
    if {[regexp "^\\s*($name)\\s*\\((.*)\\)\\s*;\\s*\$" $line -> key text]} {
      if {$key in {values index_1 index_2}} {
        set rows {}
        foreach {match row} [regexp -all -inline {"([^"]*)"} $text] {
          set numbers [split $row ","]
          foreach value $numbers {
            if {![string is double -strict $value]} {
              fail "unparsed number '$value' at line $number of $path"
            }
          }
          lappend rows $numbers
        }
        if {[llength $rows] == 0} {
          fail "no numbers in $key at line $number of $path"
        }
        if {$key ne "values"} {
          set rows [lindex $rows 0]
        }
        if {[llength $stack] > 0} {
          set_attribute stack $key $rows
        }
      }
      continue
    }
    fail "unparsed line $number of $path: $line"
  }
  if {[llength $stack] > 0 || $open ne ""} {
    fail "$path ends inside a group"
  }
  if {[dict size $directions] == 0} {
    fail "$path holds no pin"
  }
  return [dict create templates $templates directions $directions pins $pins]
}

# Interpolate linearly in one index, extrapolating from the end segments
proc interpolate {indexes values x} {
  set count [llength $indexes]
  if {$count == 1} {
    return [lindex $values 0]
  }
  set i 0
  while {$i < $count - 2 && $x > [lindex $indexes [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $indexes $i]
  set x1 [lindex $indexes [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Look a table up at the conditions, given by template variable; with no
# conditions, take its first entry
proc table_value {view table conditions} {
  set rows [dict get $table values]
  if {[dict size $conditions] == 0} {
    return [lindex $rows 0 0]
  }
  set template [dict get $table template]
  if {$template eq "scalar"} {
    return [lindex $rows 0 0]
  }
  if {![dict exists $view templates $template]} {
    fail "the view has no template $template"
  }
  set layout [dict get $view templates $template]
  set points {}
  foreach axis {1 2} {
    if {![dict exists $layout variable_$axis]} {
      continue
    }
    set variable [dict get $layout variable_$axis]
    if {![dict exists $conditions $variable]} {
      fail "no condition for the table variable $variable"
    }
    set indexes [expr {[dict exists $table index_$axis] ? [dict get $table index_$axis] : [dict get $layout index_$axis]}]
    lappend points $indexes [dict get $conditions $variable]
  }
  if {[llength $points] == 2} {
    lassign $points indexes x
    return [interpolate $indexes [lindex $rows 0] $x]
  }
  lassign $points indexes_1 x1 indexes_2 x2
  set column {}
  foreach row $rows {
    lappend column [interpolate $indexes_2 $row $x2]
  }
  return [interpolate $indexes_1 $column $x1]
}

# Timing groups of one pin against one clock and of one type
proc pin_arcs {view pin clock type} {
  set found {}
  if {![dict exists $view pins $pin]} {
    return {}
  }
  foreach arc [dict get $view pins $pin] {
    if {[dict exists $arc related_pin] && [dict get $arc related_pin] eq $clock && [dict get $arc timing_type] eq $type} {
      lappend found $arc
    }
  }
  return $found
}

# The arc of one check, from the tables of its timing groups. Conditions
# hold the clock slew, the data slew of each edge and the load; without them
# the first entry of each table is taken.
proc view_arc {view pin clock check conditions} {
  set rise [dict create]
  set fall [dict create]
  if {[dict size $conditions] > 0} {
    set rise [dict create related_pin_transition [dict get $conditions clock] \
      constrained_pin_transition [dict get $conditions rise] \
      input_net_transition [dict get $conditions clock] \
      total_output_net_capacitance [dict get $conditions load]]
    set fall [dict replace $rise constrained_pin_transition [dict get $conditions fall]]
  }
  switch -- $check {
    setup - hold {
      set arcs [pin_arcs $view $pin $clock ${check}_rising]
      if {[llength $arcs] != 1} {
        fail "$pin has [llength $arcs] ${check}_rising groups against $clock"
      }
      set arc [lindex $arcs 0]
      return [expr {max([table_value $view [dict get $arc rise_constraint] $rise],
                        [table_value $view [dict get $arc fall_constraint] $fall])}]
    }
    max - min {
      set early {}
      set late {}
      foreach arc [pin_arcs $view $pin $clock rising_edge] {
        if {[dict exists $arc sdf_cond]} {
          lappend early $arc
        } else {
          lappend late $arc
        }
      }
      if {[llength $early] != 1 || [llength $late] != 1} {
        fail "$pin has [llength $late] late and [llength $early] early rising_edge groups against $clock"
      }
      set arc [lindex [expr {$check eq "max" ? $late : $early}] 0]
      set values [list [table_value $view [dict get $arc cell_rise] $rise] [table_value $view [dict get $arc cell_fall] $rise]]
      return [expr {$check eq "max" ? max([lindex $values 0], [lindex $values 1]) : min([lindex $values 0], [lindex $values 1])}]
    }
  }
}

# Read both views, since each check picks its pin at the corner that binds it
set views [dict create]
foreach name {ss ff} {
  progress "reading $view_dir/mrigal_aff_$name.lib"
  dict set views $name [read_view $view_dir/mrigal_aff_$name.lib]
}

# Pick the worst pin of each interface and check, by the binding corner's
# view read at the first entry of its tables (ideal slews, least load), so
# that both corners' sessions pick the same pin
set picks {}
set unread {}
set ports {}
foreach {interface patterns direction clock} $interfaces {
  set members {}
  dict for {pin pin_direction} [dict get $views ss directions] {
    foreach pattern $patterns {
      if {$pin_direction eq $direction && [string match $pattern $pin]} {
        lappend members $pin
        break
      }
    }
  }
  lappend ports {*}$members
  set kind [expr {$direction eq "input" ? "setup_rising" : "rising_edge"}]
  set timed {}
  foreach pin $members {
    if {[llength [pin_arcs [dict get $views ss] $pin $clock $kind]] > 0} {
      lappend timed $pin
    } else {
      lappend unread $pin
    }
  }
  if {[llength $timed] == 0} {
    fail "no pin of the view matches $patterns as a timed $direction on $clock"
  }
  foreach {check binding} [dict get $checks $direction] {
    set worst ""
    foreach pin $timed {
      set value [view_arc [dict get $views $binding] $pin $clock $check {}]
      set better [expr {$check eq "min" ? $value < $worst : $value > $worst}]
      if {$worst eq "" || $better} {
        set worst $value
        set pick $pin
      }
    }
    lappend picks [list $interface $check $pick $direction $clock]
  }
  progress "$interface: [llength $timed] timed ${direction}s on $clock"
}
if {[llength $unread] > 0} {
  progress "[llength $unread] pins have no arc in the view: [lrange $unread 0 9]"
}

# Read the kit and every level's netlist and parasitics, as flat timing does
set ::env(FLOW_LEVEL) mrigal_aff
set ::env(FLOW_OUT) $data
source $root/flow/common/platform.tcl
progress "reading the $corner Liberty and the flat netlists from $data"
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
foreach level {aff_port aff_release mrigal_aff} {
  foreach file [list $data/$level.v $data/$level.spef $data/$level.source] {
    if {![file exists $file]} {
      fail "$file is missing"
    }
  }
  set file [open $data/$level.source]
  set stage [string trim [read $file]]
  close $file
  if {$stage ne "final"} {
    fail "$data/$level.v comes from $stage, not from the routed database"
  }
  read_verilog $data/$level.v
}
link_design mrigal_aff
foreach instance {u_port0 u_port1 u_port2 u_port3} {
  read_spef -path $instance $data/aff_port.spef
}
read_spef -path u_release $data/aff_release.spef
read_spef $data/mrigal_aff.spef

# A net across a partition's edge takes its wires from two files; a timer that
# does not join them annotates its driver in part and times it with no wire
with_output_to_variable text {report_parasitic_annotation}
if {![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  fail "no count of annotated drivers in: [string trim $text]"
}
if {$partial > 0} {
  fail "$partial drivers with parasitics in part: the nets across the partitions' edges have no wires"
}
set ::clock_tree_built 1
cd $root
read_sdc $root/constraints/mrigal_aff.func.sdc
set_propagated_clock [all_clocks]

# Widen the SRAM's typical view as flat timing does
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Every pin of the interfaces must be a port of the flat netlist, and a pin
# without an arc in the view must have no timed path there either
foreach pin $ports {
  if {[llength [get_ports -quiet $pin]] == 0} {
    fail "the view's pin $pin is not a port of the flat netlist"
  }
}
progress "updating the flat timing"
foreach pin $unread {
  set ends [find_timing_paths -from [get_ports $pin] -path_delay min_max]
  if {[llength $ends] > 0} {
    fail "$pin has no arc in the view, but a timed path in the flat netlist"
  }
}

# Figures of one flat path from its report, which must parse line by line
proc flat_path {pin command} {
  global path_report
  with_output_to_variable text $command
  set file [open $path_report a]
  puts $file $text
  close $file
  set figures [dict create edges {} pins {} cells {}]
  set number {(-?\d+\.\d+)}
  set side ""
  foreach line [split $text "\n"] {
    if {[regexp {^(Startpoint|Endpoint): (\S+)(.*)$} $line -> side name rest]} {
      dict set figures $side $name
      if {[regexp {clocked by ([^\s)]+)} $rest -> clock]} {
        dict set figures ${side}_clock $clock
      }
      continue
    }
    if {[regexp {^\s+\((.*)\)$} $line -> description]} {
      if {$side ne "" && [regexp {clocked by ([^\s)]+)} $description -> clock]} {
        dict set figures ${side}_clock $clock
      }
      continue
    }
    if {[regexp {^Warning( \d+)?: (.*)$} $line]} {
      puts "note: $line"
      continue
    }
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^\s*Delay\s+Time\s+Description$} $line]
        || [regexp {^(Path Group|Path Type): \S+$} $line]} {
      continue
    }
    if {[regexp "^\\s*$number\\s+$number\\s+clock (\\S+) \\((rise|fall) edge\\)\$" $line -> delay time clock edge]} {
      dict lappend figures edges [list $clock $edge $time]
    } elseif {[regexp "^\\s*$number\\s+$number\\s+(?:\[v^\] )?(clock source latency|clock network delay \\(\\S+\\)|clock reconvergence pessimism|library (setup|hold) time|input external delay|output external delay)\$" $line]} {
    } elseif {[regexp "^\\s*$number\\s+$number\\s+clock uncertainty\$" $line -> delay time]} {
      dict set figures uncertainty $delay
    } elseif {[regexp "^\\s*$number\\s+$number\\s+(\[v^\]) (\\S+) \\((\\S+)\\)\$" $line -> delay time edge point cell]} {
      dict lappend figures pins [list $point $time]
      dict lappend figures cells $cell
    } elseif {[regexp "^\\s*$number\\s+data (arrival|required) time\$" $line -> time kind]} {
      if {![dict exists $figures $kind]} {
        dict set figures $kind $time
      }
    } elseif {[regexp "^\\s*$number\\s+slack \\((MET|VIOLATED)\\)\$" $line -> slack]} {
      dict set figures slack $slack
    } elseif {[regexp {^No paths found\.$} $line]} {
      fail "no flat path for $pin"
    } else {
      fail "unparsed line in the flat path report of $pin: $line"
    }
  }
  foreach key {Startpoint Endpoint arrival slack} {
    if {![dict exists $figures $key]} {
      fail "no $key in the flat path report of $pin"
    }
  }
  return $figures
}

# Conditions of a view lookup at this corner: slews of the clock and the
# port, and the port's load
proc conditions {port clock side} {
  set result [dict create clock [get_property [get_ports $clock] slew_${side}_rise]]
  dict set result rise [get_property $port slew_${side}_rise]
  dict set result fall [get_property $port slew_${side}_fall]
  set load [expr {[sta::port_ext_pin_cap $port max] + [sta::port_ext_wire_cap $port max]}]
  dict set result load [expr {$load * 1e15}]
  return $result
}

# Take the view's arc and the flat figure of each picked pin
set name [string tolower $corner]
set path_report $report_dir/interface_${name}_paths.rpt
close [open $path_report w]
set rows {}
foreach pick $picks {
  lassign $pick interface check pin direction clock
  set port [get_ports -quiet $pin]
  if {[llength $port] == 0} {
    fail "the view's pin $pin is not a port of the flat netlist"
  }
  set side [expr {$check in {setup max} ? "max" : "min"}]
  set lookup [conditions $port $clock $side]
  set view [view_arc [dict get $views $name] $pin $clock $check $lookup]
  if {$direction eq "input"} {
    puts [format "note: %s %s looked up at a clock slew of %.1f ps and data slews of %.1f ps (rise) and %.1f ps (fall)" \
      $interface $check [dict get $lookup clock] [dict get $lookup rise] [dict get $lookup fall]]
  } else {
    puts [format "note: %s %s looked up at a clock slew of %.1f ps and a load of %.2f fF" \
      $interface $check [dict get $lookup clock] [dict get $lookup load]]
  }

  set endpoint [expr {$direction eq "input" ? "-from" : "-to"}]
  set command [list report_checks $endpoint $port -path_delay $side -format full_clock_expanded -digits 3]
  set path [flat_path $pin $command]
  set key [expr {$direction eq "input" ? "Startpoint" : "Endpoint"}]
  if {![dict exists $path ${key}_clock] || [dict get $path ${key}_clock] ne $clock} {
    fail "$pin: the flat path is not clocked by $clock"
  }
  lassign [lindex [dict get $path edges] 0] launch_clock launch_edge
  if {$launch_edge ne "rise"} {
    fail "$pin: the flat path starts on a $launch_edge edge"
  }

  # Count from the clock pin, as the view does, rather than from the source
  # of the clock, which has the SDC's driving cell in front of the pin
  set clock_pins [lsearch -all -exact -index 0 -inline [dict get $path pins] $clock]
  if {[llength $clock_pins] == 0} {
    fail "$pin: the flat path report holds no arrival at the clock pin $clock"
  }
  if {$direction eq "input"} {
    # How long before the capturing edge at the clock pin the data must
    # arrive at the port (setup), or how long after it the data must stay
    # (hold), uncertainty left out as in the view
    set capture [lindex $clock_pins end 1]
    set start [lsearch -exact -index 0 -inline [dict get $path pins] $pin]
    if {$start eq "" || ![dict exists $path uncertainty]} {
      fail "$pin: the flat path report holds no arrival at the port or no uncertainty"
    }
    set arrival [lindex $start 1]
    set slack [dict get $path slack]
    set uncertainty [dict get $path uncertainty]
    if {$check eq "setup"} {
      set flat [expr {$capture + $uncertainty - $arrival - $slack}]
    } else {
      set flat [expr {$arrival - $slack - $uncertainty - $capture}]
    }
  } else {
    set flat [expr {[dict get $path arrival] - [lindex $clock_pins 0 1]}]
  }
  set estimate [expr {[lsearch -glob [dict get $path cells] fakeram*] >= 0}]
  puts [format "FIGURE interface_ps/%s/%s/%s/view %.1f" $name $interface $check $view]
  puts [format "FIGURE interface_ps/%s/%s/%s/flat %.1f" $name $interface $check $flat]
  puts "note: $interface $check at $pin[expr {$estimate ? ", through an SRAM (estimate)" : ""}]"
  lappend rows [join [list $interface $check $pin [format %.1f $view] [format %.1f $flat] $estimate $clock] "\t"]
}

set file [open $report_dir/interface_$name.tsv w]
puts $file [join $rows "\n"]
close $file
progress "figures written to $report_dir/interface_$name.tsv"
exit 0
