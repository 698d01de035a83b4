# Top level settings

# Hardened partitions, read from their abstracts
set block_levels {aff_port aff_release}

# Outline: a north band for the link buffers and credit registers, the ports in
# a row under it, the release centred below ports 1 and 2. The south band
# holds a buffer for each of the 1,046 stage-core pins, between the release's
# pins and the die's. At 5 um the router left markers at three release pins.
set aspect 1.25
set north_band 10.0
set channel_width 12.0
set south_band_least 10.0
set side_band_least 5.0
set partition_halo 1.08

# Taps and power grid: the top's rows on M5 and M6 like the partitions, M7
# straps over everything to join the partitions' M6 pins, and the supply on
# M8 and M9
set tap_distance 25
set grid_m5_pitch 5.4
set grid_m6_pitch 10.8
set grid_m7_pitch 10.8
set grid_m8_pitch 12.5
set grid_m9_pitch 12.5

# Pins and routing
set pin_layer_vertical M5
set pin_layer_horizontal M4
set signal_layers M2-M7
set clock_layers M4-M7

# Placement
set place_density 0.65

# Scan: the top's own flops on chains 14 and 15 (clk) and 16 (pclk). No chain
# ends on the first stage of a synchronizer.
set scan_domains {{clk 2 14} {pclk 1 16}}
set scan_max_length 2000
# Order the chains on the built tree in pieces of this many flops along the
# location path (flow/common/scan.tcl)
set scan_reorder_piece 200
set scan_avoid_last {*_sync.sample_q*}

# Clock trees: clock wires estimated on M5, which carries the branches, and the
# trunk built of BUFx24 repeaters on M6 and M7. Every clock buffer is SLVT,
# since with LVT ones the tree reached the ports' clock pins 40 ps later.
set tree_clocks {clk pclk}
set clock_wire_layer M5
set trunk_buffer BUFx24_ASAP7_75t_SL
set trunk_layers M6-M7
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}

# Repair margins. Hold is repaired to 5 ps after the tree and on the global
# routes, the margin of the extracted-wire stage: on release 1.3's top the
# global routes read hold within 0.1 ps of the extracted wires, and the
# extracted-wire stage repairs whatever falls short. With 10 ps, as in the
# partitions, the top's hold cells took 1.05% of its cell area, against 0.94%
# (run record Release 1.3: partition budgets and hold cells).
set setup_margin 10
set hold_margin 5
set hold_buffer_percent 20

# Routing: the platform's capacity cut on every layer, and the setup miss on
# the global routes beyond which detailed routing is not started
set route_adjustment 0.25
set route_setup_margin 5
set route_hold_margin 5
set route_setup_limit 20

# Hold repair after the tree and on the global routes pads only the ends under
# the margin. Without that it also padded ends that met it: 315 hold cells on
# release 1.3's first top, whose global routes met the margin at every end, and
# 1,116 (68.8 um2) on the top laid out around the port with hold recovery, where
# one scan link missed it by 7.1 ps.
set hold_repair_misses_only 1

# Hold on extracted wires: the ends under this margin are repaired once more
# after detailed routing, the partitions' budgets among them
set eco_hold_margin 5

# Setup at the partitions' budgets on extracted wires: where it falls under this
# margin, setup is repaired with the budgets in place (flow/common/stage_eco.tcl).
# On a top whose earlier repairs still padded ends that met the hold margin,
# setup at the budgets read -26.6 ps on extracted wires; repaired to 5 ps it
# lost 8 ps in routing and missed by 1.0 ps, repaired to 15 ps it kept 10.3 ps.
set eco_budget_setup_margin 15

# The ports' clock branches (clock.tcl): a chain of BUFx12f from the tap to
# each port's pin, one buffer every 80 um at most, and BUFx6f beside the pins
# of the nearer ports, each about 10 ps at SS, until the pin is within half of
# that of the latest. The root of the top's tree is held back by BUFx12f at the
# tap, about 20 ps at SS each, until its registers meet the ports' within half
# of that. The limits stop a run whose estimate goes astray.
set port_instances {u_port0 u_port1 u_port2 u_port3}
set port_branch_buffer BUFx12f_ASAP7_75t_SL
set port_branch_step 20
set port_branch_span 80
set port_trim_buffer BUFx6f_ASAP7_75t_SL
set port_trim_step 10
set port_branch_most 8
set root_delay_most 12
