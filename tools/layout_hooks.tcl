# Layout tool hooks

# Hold nets to a range of routing layers with the layout tool's own command
proc restrict_net_layers {layers nets} {
  set_net_routing -layers $layers $nets
}
