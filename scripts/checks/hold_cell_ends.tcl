# Count a level's hold cells by the pin that each one drives, through any
# further hold cells and buffers, from its routed database. Pins of a
# partition are kept by name, registers of the top by their module, and
# ports by name, each without its bit index. The same cells are counted again
# by the kind of pin that they pad: a scan flop's scan input, a register's
# data input, a port, or any other pin.

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
set report_dir $::env(CHECK_OUT)
file mkdir $report_dir
read_views {FF}
load_stage $::env(CHECK_STAGE)

proc is_hold_cell {inst} {
  return [expr {[regexp {^hold\d+$} [$inst getName]] || [string match HB* [[$inst getMaster] getName]]}]
}

# The first pin past hold cells and buffers that an instance's output reaches
proc driven_end {inst depth} {
  if {$depth > 20} {
    return "unresolved"
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[is_hold_cell $next] || [string match BUF* [[$next getMaster] getName]]} {
        return [driven_end $next [expr {$depth + 1}]]
      }
      return "[$next getName]/[[$load getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      return "port [$bterm getName]"
    }
  }
  return "unresolved"
}

# The kind of pin that an end names
proc end_kind {end} {
  if {[regexp {^port } $end]} {
    return "port"
  }
  if {![regexp {^(\S+)/([^/]+)$} $end -> name pin]} {
    return "other"
  }
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    return "other"
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master] && $pin eq "SI"} {
    return "scan input"
  }
  if {[regexp {^(SDF|DFF|ASYNC_DFF)} $master] && $pin eq "D"} {
    return "register data input"
  }
  return "other"
}

set counts [dict create]
set kinds [dict create "scan input" 0 "register data input" 0 "port" 0 "other" 0]
set cells 0
foreach inst [[block] getInsts] {
  if {![is_hold_cell $inst]} continue
  incr cells
  set end [driven_end $inst 0]
  if {$end ne "unresolved"} {
    dict incr kinds [end_kind $end]
  }
  regsub -all {\\?\[\d+\\?\]} $end {} end
  if {[regexp {^(u_port\d|u_release)/(\S+)$} $end -> partition pin]} {
    set key "$partition/$pin"
  } elseif {[regexp {^port (\S+)$} $end -> port]} {
    set key "port $port"
  } elseif {[regexp {^([a-z_0-9]+)\.} $end -> module]} {
    set key "$module registers"
  } else {
    set key $end
  }
  dict incr counts $key
}
set file [open $report_dir/hold_cell_ends_$level.txt w]
puts "hold_cell_ends $level: $cells hold cells"
puts $file "$level: $cells hold cells"
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
  puts [format "hold_cell_ends %-32s %6d" $key $count]
  puts $file [format "%-32s %6d" $key $count]
}
dict for {kind count} $kinds {
  puts [format "hold_cell_ends %s by pin: %-20s %6d" $level $kind $count]
  puts $file [format "by pin: %-20s %6d" $kind $count]
}
close $file
if {[dict exists $counts unresolved]} {
  puts "FAIL hold_cell_ends/$level [dict get $counts unresolved] hold cells drive no pin that could be found"
  exit 1
}
exit 0
