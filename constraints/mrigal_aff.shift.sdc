# Mrigal-AFF top level, scan shift

# Shift clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Hold scan_en high, so that every scan flop takes its scan input and every
# clock gate is open while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# Hold both resets released, because the reset synchronizers are on no chain
# and a reset during shift would only clear them.
set_case_analysis 1 [get_ports {rst_n presetn}]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# Scan chain 16 and the APB ports belong to pclk, the rest to clk
set apb_inputs [get_ports -filter "direction == input" {apb_* scan_in[16] presetn}]
set apb_outputs [get_ports -filter "direction == output" {apb_* scan_out[16]}]
set core_inputs {}
foreach port [all_inputs -no_clocks] {
    if {$port ni $apb_inputs} { lappend core_inputs $port }
}
set core_outputs {}
foreach port [all_outputs] {
    if {$port ni $apb_outputs} { lappend core_outputs $port }
}

# Core ports
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# APB ports
set_input_delay {*}$apb -max 4000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 4000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Clock crossings
# The two shift clocks come from the tester unrelated, and no chain mixes
# them. Bound every crossing to one shift period so that the handshake data
# still settles first, and drop its hold check.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay -ignore_clock_latency 10000 -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
