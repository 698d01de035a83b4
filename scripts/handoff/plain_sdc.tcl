# Plain constraints of one routed level

source [file dirname [info script]]/session.tcl
set plain [string map [list CASE $case] $::env(HANDOFF_PLAIN)]
set mode_name [dict get {func "functional mode" shift "scan shift mode"} $mode]

# Commands that pass from the source unchanged, and the object queries that
# they may hold
set copied {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_timing_derate set_case_analysis set_driving_cell set_load
  set_input_transition set_max_transition set_max_capacitance set_max_fanout set_false_path
  set_max_delay set_min_delay set_multicycle_path set_disable_timing set_clock_groups}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs
  all_outputs all_clocks all_registers}
set port_delays {set_input_delay set_output_delay}

# Split a file into commands, each with the comment lines right above it and
# a mark for a blank line before it
proc commands {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  set comments {}
  set gap 0
  set command ""
  foreach line [split $text "\n"] {
    if {$command eq ""} {
      if {[string trim $line] eq ""} {
        set gap 1
        set comments {}
        continue
      }
      if {[string match #* [string trim $line]]} {
        lappend comments $line
        continue
      }
    }
    append command $line "\n"
    if {[info complete $command] && ![regexp {\\\n$} $command]} {
      lappend found [list [lindex [regexp -inline {^\s*(\S+)} $command] 1] \
        [string trimright $command] $comments $gap]
      set comments {}
      set gap 0
      set command ""
    }
  }
  return $found
}

# Check for plain SDC: no variable, and only object queries in brackets,
# outside the braced names
proc is_plain {command} {
  global queries
  if {[string first "\{*\}" $command] >= 0} {
    return 0
  }
  regsub -all {\{[^\{\}]*\}} $command "" bare
  if {[string first "\$" $bare] >= 0} {
    return 0
  }
  foreach {match query} [regexp -all -inline {\[\s*([A-Za-z_]\w*)} $bare] {
    if {$query ni $queries} {
      return 0
    }
  }
  return 1
}

# Find the source command that sets each port delay last. The source runs
# again in an interpreter of its own, where the object queries are the
# session's and the port delay commands only record their ports.
set source_commands [commands $sdc]
set owner [dict create]
proc record_delay {direction index args} {
  global owner
  set side both
  set clock ""
  foreach word [lrange $args 0 end-1] next [lrange $args 1 end] {
    if {$word in {-max -min}} {
      set side [string range $word 1 end]
    } elseif {$word eq "-clock" && [catch {get_name $next} clock]} {
      set clock $next
    }
  }
  foreach object [lindex $args end] {
    set port [get_full_name $object]
    foreach each [expr {$side eq "both" ? {max min} : $side}] {
      dict set owner $direction $each $clock $port $index
    }
  }
}

proc ignore {args} {
  return ""
}

set reader [interp create]
foreach query $queries {
  $reader alias $query $query
}
foreach command [concat $copied set_propagated_clock source] {
  $reader alias $command ignore
}
$reader alias at_mean_arrival apply {{clock} {list -clock $clock}}
set index 0
foreach entry $source_commands {
  lassign $entry command_name text
  $reader alias set_input_delay record_delay input $index
  $reader alias set_output_delay record_delay output $index
  $reader eval $text
  incr index
}
interp delete $reader

# Sort the timer's port delays by the source command that set them last
set written [commands $out/$case.raw.sdc]
set delays [dict create]
set propagated {}
foreach entry $written {
  lassign $entry command_name text
  if {$command_name in $port_delays} {
    set direction [expr {$command_name eq "set_input_delay" ? "input" : "output"}]
    set sides [expr {[regexp {\s-max\s} $text] ? "max" : [regexp {\s-min\s} $text] ? "min" : "max min"}]
    set ports [regexp -all -inline {get_ports \{([^\}]*)\}} $text]
    if {[llength $ports] == 0 || ![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $text -> clock]} {
      error "plain_sdc $tag: no port or clock in '$text'"
    }
    set owners {}
    foreach {match port} $ports {
      foreach side $sides {
        if {![dict exists $owner $direction $side $clock $port]} {
          error "plain_sdc $tag: no command of $sdc sets the $side $direction delay of $port on $clock"
        }
        lappend owners [dict get $owner $direction $side $clock $port]
      }
    }
    set owners [lsort -unique $owners]
    if {[llength $owners] != 1} {
      error "plain_sdc $tag: '$text' joins ports of several source commands"
    }
    dict lappend delays [lindex $owners 0] $text
  } elseif {$command_name eq "set_propagated_clock"} {
    lappend propagated $text
  } elseif {$command_name ni [concat $copied current_design]} {
    error "plain_sdc $tag: the timer wrote '$command_name', which has no place in the plain SDC"
  } elseif {$command_name ne "current_design"
            && [lsearch -exact -index 0 $source_commands $command_name] < 0} {
    error "plain_sdc $tag: the timer wrote '$command_name', which $sdc does not hold"
  }
}

# Name the register that each clock's budgets count from
set pins [dict create]
foreach entry $written {
  if {[regexp {get_clocks \{([^\}]*)\}.*-reference_pin \[get_pins \{([^\}]*)\}\]} [lindex $entry 1] -> clock pin]} {
    dict set pins $clock $pin 1
  }
}
if {[dict size $pins] == 0} {
  error "plain_sdc $tag: $sdc gave no budget a reference pin"
}
set references {}
foreach clock [lsort [dict keys $pins]] {
  if {[dict size [dict get $pins $clock]] != 1} {
    error "plain_sdc $tag: the budgets on $clock count from [dict size [dict get $pins $clock]] pins"
  }
  lappend references "#   $clock: [lindex [dict keys [dict get $pins $clock]] 0]"
}

# Write the source's commands in its order, with their comments. A command
# that sets port delays gives way to the timer's delays that it set last,
# and the Tcl that builds port lists or loads the helper is left out.
set last_clock [lindex [lsearch -all -exact -index 0 $source_commands create_clock] end]
set lines [list \
  "# $level hand-off constraints, $mode_name, $corner corner" \
  "" \
  "# Written from $sdc on the routed layout at $corner." \
  "# A port budget with -reference_pin counts from the clock arrival at that" \
  "# register clock pin, the one nearest the mean arrival of its clock at this" \
  "# corner. The files of the other corners differ only in these pins:" \
  {*}$references \
  "" \
  "current_design $level"]
set index 0
set emitted 0
set pending {}
set propagate 0
foreach entry $source_commands {
  lassign $entry command_name text comments gap
  if {$gap} {
    if {$propagate} {
      lappend lines "" "# Propagate the clocks through the routed tree" {*}$propagated
      set propagate 0
    }
    set pending {}
  }
  set output {}
  if {$command_name in $copied} {
    if {![is_plain $text]} {
      error "plain_sdc $tag: '$text' is not plain SDC, so it can't be copied"
    }
    lappend output $text
  } elseif {$command_name in $port_delays} {
    if {[dict exists $delays $index]} {
      lappend output {*}[dict get $delays $index]
      incr emitted [llength [dict get $delays $index]]
    }
  } elseif {$command_name ni {set source for foreach if}} {
    error "plain_sdc $tag: '$text' is neither SDC nor a port list"
  }

  # Keep the comments of a left-out command for the next one in its group
  if {[llength $output] == 0} {
    lappend pending {*}$comments
  } else {
    if {$gap || [llength $pending] > 0 || [llength $comments] > 0} {
      lappend lines ""
    }
    lappend lines {*}$pending {*}$comments {*}$output
    set pending {}
  }
  if {$index == $last_clock} {
    set propagate 1
  }
  incr index
}
if {$propagate} {
  lappend lines "" "# Propagate the clocks through the routed tree" {*}$propagated
}
set total [tcl::mathop::+ 0 {*}[lmap {key value} $delays {llength $value}]]
if {$emitted != $total} {
  error "plain_sdc $tag: wrote $emitted of the timer's $total port delays"
}

set file [open $plain w]
puts $file [join $lines "\n"]
close $file
puts "plain_sdc $tag: wrote $plain, $emitted port delays"
