# Abstract views of a partition

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
read_views
load_stage place
read_constraints abstract
estimate_parasitics -placement

# Block every layer that the partition uses, and keep its pins
write_abstract_lef -bloat_occupied_layers $out/$level.lef

# Slow-corner timing, from placed wires and an ideal clock
write_timing_model -library_name ${level}_ss $out/${level}_ss.lib
