# Parasitics of one level

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
source $flow_root/flow/$level/setup.tcl
set_thread_count 4

set check_out $::env(CHECK_OUT)
file mkdir $check_out
read_views

# Extract from the routed database, or estimate from the placed one
set stage $::env(CHECK_STAGE)
if {$stage eq "final"} {
  puts "parasitics: $level, extracting from the routed database"
  read_db $::env(FLOW_OUT)/final.odb

  # Extract a layout with shorts all the same, so that its timing can still
  # be read, and leave a note that every timer script repeats.
  file delete $check_out/$level.faults
  if {[catch {extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules} message]} {
    puts "parasitics: $level, extraction refused: $message"
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -allow_connection_faults
    set file [open $check_out/$level.faults w]
    puts $file $message
    close $file
  }
  write_spef $check_out/$level.spef
} else {
  puts "parasitics: $level, estimating from placement (no routed database yet)"
  read_db $::env(FLOW_OUT)/place.odb
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $check_out/$level.spef
}

# Write the netlist from the same database, so that it matches the
# parasitics, without the cells that have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $check_out/$level.v
set file [open $check_out/$level.source w]
puts $file $stage
close $file
puts "parasitics: wrote $check_out/$level.v and $level.spef ($stage)"
