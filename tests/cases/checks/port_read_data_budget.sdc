# Port budgets with a short read-data share

# Claim that the top's station needs only 100 ps after the port's read-data
# pins, which no port context meets, since the wire to the station alone is
# longer.
create_clock -name clk -period 888.8 [get_ports clk]
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 100 [get_ports rdd_*]
set_output_delay {*}$outside -min 0 [get_ports rdd_*]
