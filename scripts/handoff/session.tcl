# Timing of one routed level at one corner

set root $::env(FLOW_ROOT)
cd $root
set flow_build $::env(FLOW_BUILD)
set data $::env(HANDOFF_DATA)
set out $::env(HANDOFF_OUT)
set case $::env(HANDOFF_CASE)
lassign [split $case .] level mode corner_name
set corner [string toupper $corner_name]
set tag $level/$mode/$corner_name

# Time the level's own SDC, or the one named for this case
set sdc constraints/$level.$mode.sdc
if {[info exists ::env(HANDOFF_SDC)]} {
  set sdc [string map [list CASE $case] $::env(HANDOFF_SDC)]
}
file mkdir $out
source $root/flow/common/platform.tcl

# Check that the layout and its parasitics are the routed ones, and that the
# parasitics were extracted after the layout was written
set def $flow_build/$level/final.def
if {$level eq "mrigal_aff" && [info exists ::env(HANDOFF_TOP_FLOW)]} {
  set def $::env(HANDOFF_TOP_FLOW)/final.def
}
set spef $data/$level.spef
foreach file [list $def $spef $data/$level.source $sdc] {
  if {![file exists $file]} {
    error "session $tag: $file is missing"
  }
}
set file [open $data/$level.source]
set stage [string trim [read $file]]
close $file
if {$stage ne "final"} {
  error "session $tag: $spef comes from the $stage stage, not the routed layout"
}
if {[file mtime $def] > [file mtime $spef]} {
  error "session $tag: $def is newer than $spef, so extract the parasitics again (make check-data)"
}

# Read the kit and the SRAM at this corner, and the partitions' views at the
# top, as sign-off times the top
set blocks [dict get {aff_port {} aff_release {} mrigal_aff {aff_port aff_release}} $level]
puts "session $tag: reading the $corner views"
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach block $blocks {
  read_lef $flow_build/$block/$block.lef
}
foreach lib [concat [corner_libs $corner] $macro_libs] {
  read_liberty $lib
}
foreach block $blocks {
  read_liberty $flow_build/$block/${block}_$corner_name.lib
}

# Read the routed layout and its extracted parasitics
puts "session $tag: reading $def and $spef"
read_def $def
read_spef $spef
with_output_to_variable text {report_parasitic_annotation}
set unannotated 0
regexp {Found (\d+) unannotated drivers} $text -> unannotated

# Hold scan_en at 1 on a partition's scan flops rather than at its port, as
# the flat timing does. The timer passes no clock edge through a clock gate
# whose test enable is held at 1, which would leave every register behind the
# port's root gate out of the mean clock arrival and untimed. The top keeps it
# at the port, because its partitions' views hold their clock gates inside and
# would otherwise time scan_en as data.
if {$mode eq "shift" && [llength $blocks] == 0} {
  rename set_case_analysis set_case_analysis_as_given
  proc set_case_analysis {value objects} {
    if {$value eq "1" && [llength $objects] == 1 && ![catch {get_full_name $objects} object_name]
        && $object_name eq "scan_en"} {
      set objects {}
      foreach cell [get_cells -filter "ref_name =~ SDF*" *] {
        lappend objects [get_pins [get_full_name $cell]/SE]
      }
      puts "session: scan_en held at 1 on [llength $objects] scan flops rather than at its port"
    }
    set_case_analysis_as_given $value $objects
  }
}

# Read the SDC against the routed tree, so that its budgets resolve there, and
# fail on any message it gives
puts "session $tag: reading $sdc"
set ::clock_tree_built 1
tee -quiet -variable messages [list read_sdc $sdc]
if {[regexp -line {^.*(Warning|Error|WARNING|ERROR).*$} $messages line]} {
  error "session $tag: reading $sdc gave: $line"
}
set_propagated_clock [all_clocks]

# Write the constraints as the timer holds them, for the round trip
write_sdc -no_timestamp $out/$case.raw.sdc
puts "session $tag: wrote $out/$case.raw.sdc"

# Record the figures, and every port's worst setup and hold slack
proc ps {seconds} {
  return [format %.3f [sta::time_sta_ui $seconds]]
}

set figures [open $out/$case.txt w]
puts $figures "setup_wns_ps [ps [sta::worst_slack_cmd max]]"
puts $figures "setup_tns_ps [ps [sta::total_negative_slack_cmd max]]"
puts $figures "hold_worst_ps [ps [sta::worst_slack_cmd min]]"
puts $figures "hold_tns_ps [ps [sta::total_negative_slack_cmd min]]"
puts $figures "unannotated_drivers $unannotated"
set ports 0
set untimed 0
foreach port [get_ports *] {
  set port_name [get_full_name $port]
  if {$port_name in {clk pclk VDD VSS}} {
    continue
  }
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  puts $figures "port_setup_ps/$port_name $setup"
  puts $figures "port_hold_ps/$port_name $hold"
  incr ports
  if {$setup eq "INF" || $hold eq "INF"} {
    incr untimed
  }
}
puts $figures "ports $ports"
puts $figures "untimed_ports $untimed"
puts $figures "complete 1"
close $figures
puts "session $tag: setup [ps [sta::worst_slack_cmd max]] ps, hold [ps [sta::worst_slack_cmd min]] ps,\
  $ports ports ($untimed untimed), figures in $out/$case.txt"
