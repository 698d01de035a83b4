# Release partition, functional mode

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Count the top's tree as source latency. It reaches this partition's clock pin
# about 300 ps after the die pin at SS, since the top holds its tree back to
# clock its registers with the ports', and the partition's own tree adds about
# 180 ps.
set_clock_latency -source 300 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en low, because the chains shift only in the shift mode.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
# Leave this line out when you write the partition's timing views, because the
# clock port's driver would be counted into every arc of them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Write notices, from the ports
set_input_delay {*}$outside -max 428.8 [get_ports wn?_*]
set_input_delay {*}$outside -min 0 [get_ports wn?_*]

# Read requests, to the ports
set_output_delay {*}$outside -max 508.8 [get_ports rd?_*]
set_output_delay {*}$outside -min 0 [get_ports rd?_*]

# Read data, from the top's stations
set_input_delay {*}$outside -max 350 [get_ports rdd?_*]
set_input_delay {*}$outside -min 0 [get_ports rdd?_*]

# Stage-core port, straight through the top
set_input_delay {*}$outside -max 410 [get_ports sc_ready]
set_input_delay {*}$outside -min -30 [get_ports sc_ready]
set stage_core [get_ports {sc_valid sc_data* sc_lane_*}]
set_output_delay {*}$outside -max 430 $stage_core
set_output_delay {*}$outside -min 0 $stage_core

# Control and reset, from the top's control block
set control [get_ports {rst_n window* err_clear*}]
set_input_delay {*}$outside -max 400 $control
set_input_delay {*}$outside -min 0 $control

# Status, to the top's control block
set_output_delay {*}$outside -max 400 [get_ports st_*]
set_output_delay {*}$outside -min 0 [get_ports st_*]

# Scan
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 560 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
