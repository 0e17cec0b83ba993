# Router hook: layer ranges of single nets, which plain OpenROAD sets only for all nets at once

proc hold_net_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

proc release_net_layers {nets} {
  set_net_routing -reset $nets
}
