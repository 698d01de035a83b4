# Parasitics of one level

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
source $flow_root/flow/$level/setup.tcl
set_thread_count 4

set check_out $::env(CHECK_OUT)
file mkdir $check_out
read_views

# Use the routed database once it exists, else the placed one
set routed $::env(FLOW_BUILD)/$level/final.odb
if {[file exists $routed]} {
  set stage final
  puts "parasitics: $level, extracting from the routed database"
  read_db $routed
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $check_out/$level.spef
} else {
  set stage place
  puts "parasitics: $level, estimating from placement (no routed database yet)"
  read_db $::env(FLOW_BUILD)/$level/place.odb
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement -spef_file $check_out/$level.spef
}

# Write the netlist from the same database, so that it matches the parasitics
write_verilog -remove_cells [list $tap_master] $check_out/$level.v
set file [open $check_out/$level.source w]
puts $file $stage
close $file
puts "parasitics: wrote $check_out/$level.v and $level.spef ($stage)"
