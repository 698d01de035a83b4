# Port budgets with a short read-data share

# Claim that the top's station needs only 100 ps after the port's read-data
# pins. Ports 0 and 3 miss it, since their stations stand in the bands beside
# the release and the wire to them alone is longer (flat timing of the
# layouts of 22:16: 255.3 and 212.9 ps); ports 1 and 2, whose stations sit
# right under them, meet it.
create_clock -name clk -period 888.8 [get_ports clk]
set outside [at_mean_arrival clk]
set_output_delay {*}$outside -max 100 [get_ports rdd_*]
set_output_delay {*}$outside -min -40 [get_ports rdd_*]
