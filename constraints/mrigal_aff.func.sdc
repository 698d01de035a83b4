# Mrigal-AFF top level, functional mode

# Core and APB clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en low, because the chains shift only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Links
set links [get_ports {lnk?_valid lnk?_tag* lnk?_data*}]
set_input_delay {*}$core -max 400 $links
set_input_delay {*}$core -min 0 $links
set_output_delay {*}$core -max 360 [get_ports lnk?_crd_*]
set_output_delay {*}$core -min 0 [get_ports lnk?_crd_*]

# Stage-core port
set_input_delay {*}$core -max 320 [get_ports sc_ready]
set_input_delay {*}$core -min 0 [get_ports sc_ready]
set stage_core [get_ports {sc_valid sc_data* sc_lane_*}]
set_output_delay {*}$core -max 320 $stage_core
set_output_delay {*}$core -min 0 $stage_core

# APB
set apb_inputs [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set apb_outputs [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan chains 0 to 15 belong to clk and chain 16 to pclk
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}

# Scan, core chains
set_input_delay {*}$core -max 200 $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max 200 $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Scan, APB chain
set_input_delay {*}$apb -max 4000 [get_ports {scan_in[16]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$apb -max 4000 [get_ports {scan_out[16]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[16]}]

# Resets
# Both resets assert asynchronously and are released through a synchronizer,
# so only the wire from each pin to its synchronizers is bounded, to one core
# period, and it has no hold check. Their input delays count from the clock
# pin rather than the registers, so that the bound holds the wire alone.
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock pclk 0 [get_ports presetn]
set_max_delay -ignore_clock_latency 888.8 -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]

# Clock crossings
# The control and status handshakes between clk and pclk hold their data
# stable until the far side acknowledges. Bound every crossing to one core
# period so that the data settles before its request is synchronized, and
# drop its hold check.
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 888.8 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
