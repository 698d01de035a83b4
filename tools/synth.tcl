# Synthesis of one level

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
source $::env(FLOW_ROOT)/flow/common/platform.tcl
set_thread_count $::env(FLOW_THREADS)

# Read the slow corner, cells before the SRAM so that times are in ps
foreach lib [corner_libs SS] {
  read_liberty $lib
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_lef $tech_lef
read_lef {*}$cell_lefs {*}$macro_lefs
set_dont_use $dont_use_cells
set_tie_cells -high $tie_high -low $tie_low
flow_source $platform_dir/setRC.tcl

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL, with the partitions as black boxes at the top
set rtl_options [list -top $level]
foreach box $::env(FLOW_BLACKBOX) {
  lappend rtl_options -blackbox $box
}
read_rtl {*}$rtl_options {*}$::env(FLOW_RTL)
read_sdc -read_dir $::env(FLOW_SDC_DIR) $::env(FLOW_SDC)

# Build and write the netlist, with the stages for equivalence
synthesize -stages $out/synth_stages
write_netlist $out/synth.v

# Report
report_results > $out/synth_results.rpt
report_estimate > $out/synth_estimate.rpt
report_cell_usage > $out/synth_cells.rpt
report_checks -path_count 20 > $out/synth_paths.rpt
