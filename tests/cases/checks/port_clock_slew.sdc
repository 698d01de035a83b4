# Port constraints with a tight clock-path slew limit

source constraints/aff_port.func.sdc

# Limit the slew on the clock paths to 20 ps, which the port's tree doesn't meet.
set_max_transition 20 -clock_path [get_clocks clk]
