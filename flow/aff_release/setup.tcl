# Release partition settings

# Outline: the release spans ports 1 and 2 and the channel between them, and is
# 71.280 um tall, as fixed at RTL freeze for a point under the 50% target, since
# repair and the port buffers beside the pins add about 4% after the floorplan.
# The floorplan stops where the cells would fill more than the highest share.
set outline_height 71.280
set utilization_most 0.52
set channel_width 12.0
set port_figures $flow_root/$::env(FLOW_BUILD)/aff_port/figures_floorplan.txt

# Taps every 25 um in a row keep each cell within about 12.5 um of one, under
# the kit's 30 um
set tap_distance 25

# Power grid
set grid_m5_pitch 5.4
set grid_m6_pitch 10.8

# Pins and routing: vertical layers on the north and south edges, horizontal on
# the east and west edges, in turn. On one layer the side edges' pins stood
# two tracks apart, and the top's router left markers at them.
set pin_layer_vertical M5
set pin_layers_vertical {M3 M5}
set pin_layers_horizontal {M4 M6}
set signal_layers M2-M6
set clock_layers M4-M6

# Placement
set place_density 0.65

# Port buffers sit this far inside the edge, beside their pins
set port_buffer_inset 1.0

# Scan: six chains on clk, numbered from 0
set scan_domains {{clk 6 0}}
set scan_max_length 2000
# Order the chains on the built tree in pieces of this many flops along the
# location path (flow/common/scan.tcl)
set scan_reorder_piece 200
set scan_avoid_last {}

# Clock tree: clock wires estimated on M5, which carries the trunks, rather than
# by the platform's mean of all layers
set tree_clocks {clk}
set clock_wire_layer M5

# Repair margins, as in the port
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
