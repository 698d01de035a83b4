# Port constraints with late SRAM clocks

source constraints/aff_port.func.sdc

# Triple the late delay of each bank's clock buffer, which puts the SRAM clock
# pins about 55 ps after the flops' window.
set_timing_derate -late 3.0 -cell_delay [get_cells -hierarchical *u_clk_buf]
