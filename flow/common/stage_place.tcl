# Placement stage

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
foreach part {grid pins scan report} {
  source $flow_root/flow/common/$part.tcl
}
source $flow_root/flow/$level/setup.tcl
file delete $out/figures_place.txt

read_views
load_stage floorplan
read_constraints place
site_size
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place once by wire length, then stitch the chains by location
global_placement -density $place_density
set chain_report [open $out/place_chains.txt w]
foreach domain $scan_domains {
  lassign $domain clock count chain_index
  set lengths [scan_stitch $clock $chain_index $count $scan_max_length $scan_avoid_last]
  foreach length $lengths {
    puts $chain_report "chain $chain_index $clock $length"
    record_figure place scan_chain_${chain_index}_flops $length
    incr chain_index
  }
}
close $chain_report
connect_supplies

# Buffer the ports and place again for timing, with the chains in
buffer_ports -buffer_cell $port_buffer
keep_port_buffers
global_placement -timing_driven -incremental -density $place_density

# Bring the port buffers back to their pins, where the partitions ask for it
if {[info exists port_buffer_inset]} {
  place_port_buffers $port_buffer_inset
  detailed_placement
}

# Repair slew, load and fan-out, then setup at the slow corner
estimate_parasitics -placement
repair_design
repair_timing -setup
rehome_scan_enables
detailed_placement
connect_supplies
check_placement -verbose

report_stage place
save_stage place

# Route globally for an estimate of overflow, after the database is saved
report_congestion place
