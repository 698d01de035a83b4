# Port partition, scan shift

# Shift clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Count the top's tree as source latency. It reaches this partition's clock pin
# 227 to 235 ps after the die pin at SS, and the partition's own tree adds about
# 220 ps.
set_clock_latency -source 240 [get_clocks clk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Widen the SRAM to 10% each way, since it has only a typical view.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_64x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_64x256]

# Hold scan_en high, so that every scan flop takes its scan input and every
# clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# Leave this line out when you write the partition's timing views, because the
# clock port's driver would be counted into every arc of them.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port
set_input_delay {*}$outside -max 5485 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 5485 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# Links, which may change early as in the functional mode, and control,
# which may not
set_input_delay {*}$outside -min -20 [get_ports lnk_*]
set_input_delay {*}$outside -min 0 [get_ports {rst_n link_en init_* err_clear}]

# Read data, credit, status and write notices, whose registers in the top are
# clocked after the port's mean as in the functional mode
set_output_delay {*}$outside -min -55 [get_ports rdd_*]
set_output_delay {*}$outside -min -30 [get_ports {crd_* st_* wn_*}]
