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
