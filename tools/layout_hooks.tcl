# Layout tool hooks

# Hold nets to a range of routing layers with the layout tool's own command
proc restrict_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}

# Route in detail with the given nets routed first and moved last, with the
# layout tool's own option
proc route_nets_first {nets args} {
  detailed_route {*}$args -first_nets $nets
}

# Repair hold only at the ends that miss the margin, and keep no further slack
# in hand at the ends that meet it, with the layout tool's own option
proc repair_hold_missed {margin buffer_percent} {
  repair_timing -hold -hold_margin $margin -hold_missed_only -max_buffer_percent $buffer_percent
}
