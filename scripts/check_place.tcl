# Placed layout checks for CI

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
source $flow_root/flow/$level/setup.tcl
read_views
read_db $::env(FLOW_DB)
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  incr failures
  puts "FAIL $name: [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}

# Every constraint matches an object: reading the SDC prints nothing
puts "check_place: reading $::env(FLOW_SDC)"
tee -quiet -variable ::sdc_text [list read_sdc $::env(FLOW_SDC)]
set messages {}
foreach line [split [string trim $::sdc_text] "\n"] {
  if {[string trim $line] ne ""} {
    lappend messages $line
  }
}
verdict constraints_match $messages

# Every endpoint and port is constrained
source $platform_dir/setRC.tcl
estimate_parasitics -placement
tee -quiet -variable ::setup_text {check_setup -verbose}
set messages {}
foreach line [split [string trim $::setup_text] "\n"] {
  if {[string trim $line] ne ""} {
    lappend messages $line
  }
}
verdict constrained $messages

# Every cell stands legally in the rows
set messages {}
if {[catch {check_placement -verbose} message]} {
  lappend messages $message
}
verdict placement $messages

# Every macro is fixed inside the die, on the manufacturing grid, and apart
set die [[block] getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros [macro_insts]
set messages {}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend messages "$name lies outside the die"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend messages "$name is off the manufacturing grid"
  }
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend messages "$name is [$macro getPlacementStatus], not fixed"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] < $name} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend messages "$name overlaps [$other getName]"
    }
  }
}
verdict macros $messages

# Every supply pin is on a net, and each supply net forms one grid
set messages {}
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend messages "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend messages "$net: $message"
  }
}
verdict supplies $messages

if {$failures > 0} {
  puts "check_place: $failures checks failed"
  exit 1
}
puts "check_place: all checks passed"
