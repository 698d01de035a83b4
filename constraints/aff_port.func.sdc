# Port partition, functional mode

# Core clock
create_clock -name clk -period 888.8 [get_ports clk]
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

# Link, through the north band. The top clocks the port's registers with its
# own, so the flits arrive at most about 10 ps before the mean
# (partition budgets, port delays).
set_input_delay {*}$outside -max 570 [get_ports lnk_*]
set_input_delay {*}$outside -min -20 [get_ports lnk_*]

# Credit, to the north-band register, which may be clocked after the port's
# mean
set_output_delay {*}$outside -max 400 [get_ports crd_*]
set_output_delay {*}$outside -min -30 [get_ports crd_*]

# Write notice, to the release and to the top's control block, whose flit
# count registers may be clocked after the port's mean
set_output_delay {*}$outside -max 550 [get_ports wn_*]
set_output_delay {*}$outside -min -30 [get_ports wn_*]

# Read request, from the release
set_input_delay {*}$outside -max 470 [get_ports rd_*]
set_input_delay {*}$outside -min 0 [get_ports rd_*]

# Read data, to the top's station, whose clock arrives up to 55 ps after the
# port's mean (partition budgets, port delays)
set_output_delay {*}$outside -max 400 [get_ports rdd_*]
set_output_delay {*}$outside -min -55 [get_ports rdd_*]

# Control and reset, from the top's control block at the west edge and the
# reset pipeline
set control [get_ports {rst_n link_en init_* err_clear}]
set_input_delay {*}$outside -max 540 [get_ports rst_n]
set_input_delay {*}$outside -max 600 [get_ports {link_en init_* err_clear}]
set_input_delay {*}$outside -min 0 $control

# Status, to the top's control block, which may be clocked after the port's
# mean
set_output_delay {*}$outside -max 660 [get_ports st_*]
set_output_delay {*}$outside -min -30 [get_ports st_*]

# Scan
set_input_delay {*}$outside -max 600 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 560 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
