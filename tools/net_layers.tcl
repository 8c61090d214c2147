# Routing layers of chosen nets

# Keep the named nets to a range of routing layers in the global and detailed routes that follow
proc net_layers {nets range} {
  set_net_routing -layers $range $nets
}
