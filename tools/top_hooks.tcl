# layout-tool commands that the top's flow scripts reach through these procs

# hold the clock trunk to its layers, in global and detailed routing alike
proc keep_trunk_layers {nets layers} {
  set_net_routing -layers $layers $nets
}
