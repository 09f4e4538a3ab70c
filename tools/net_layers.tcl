# the router keeps these nets to a range of routing layers, ways into pins aside
proc hold_net_layers {nets range} {
  set_net_routing -layers $range $nets
}
