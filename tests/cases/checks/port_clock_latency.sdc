# Port constraints with a short clock latency budget

source constraints/aff_port.func.sdc

# Assume the top's tree at 200 ps, which no port clock pin meets.
set_clock_latency -source 200 [get_clocks clk]
