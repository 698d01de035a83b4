# Port partition settings

# Outline
set utilization 0.52
set plan_aspect [expr {105.0 / 283.0}]

# Macros stand where rows and M4 tracks meet, every 2.16 um, so that their pins
# lie on tracks. They keep 2.16 um free on the pin side and one row above and
# below the stacks.
set macro_grid_step 2.16
set macro_halo_x 2.16
set macro_halo_y 0.27

# Taps every 25 um in a row keep each cell within about 12.5 um of one, under
# the kit's 30 um
set tap_distance 25

# Power grid
set grid_m5_pitch 5.4
set grid_m6_pitch 10.8

# Pins and routing
set pin_layer M5
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.65

# Port buffers sit this far inside the edge, beside their pins
set port_buffer_inset 1.0

# Scan: two chains on clk, numbered from 0
set scan_domains {{clk 2 0}}
set scan_max_length 2000
# Order the chains on the built tree in pieces of this many flops along the
# location path (flow/common/scan.tcl)
set scan_reorder_piece 200
set scan_avoid_last {}

# Clock tree: clock wires estimated on M5, which carries the trunks, rather than
# by the platform's mean of all layers
set tree_clocks {clk}
set clock_wire_layer M5

# Build the tree of SLVT buffers, which cross the 270 um spine in 202 to 265 ps
# at SS against 243 to 306 ps for LVT ones.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# Repair margins. A hold margin of 20 ps padded 3,500 ends and took 14% of the
# cell area, against 5% at 10 ps, so 10 ps is kept after the tree and hold is
# repaired again on the global routes.
set setup_margin 10
set hold_margin 10
set hold_buffer_percent 20

# Routing: the platform's capacity cut on every layer, and the setup miss on
# the global routes beyond which detailed routing is not started
set route_adjustment 0.25
set route_setup_margin 5
set route_hold_margin 10
set route_setup_limit 20

# Hold on extracted wires: the global routes read hold up to 14 ps better, so
# the ends under this margin are repaired once more after detailed routing
set eco_hold_margin 5

# Take back, on extracted wires, the hold padding that keeps more than this
# margin (flow/common/hold_recovery.tcl). The repairs after the tree and on the
# global routes pad against a clock and wires that the routed port no longer
# has, and turn port buffers whole into delay cells: on release 1.3's first
# port the read data's outputs kept 30 to 94 ps of hold at FF.
set hold_recovery_margin 10
