# layout-tool commands that the top's flow scripts reach through these procs

# hold the clock trunk to its layers, in global and detailed routing alike
proc keep_trunk_layers {nets layers} {
  set_net_routing -layers $layers $nets
}

# detailed routing of a few changed nets between held wiring: no timing
# engine, and antennas cured by bridges alone, so that no cell is added
proc route_between_held {marker_file bottom top iterations} {
  detailed_route -output_drc $marker_file -bottom_routing_layer $bottom -top_routing_layer $top \
    -verbose 1 -droute_end_iter $iterations -no_timing -bridge_antennas
}

# the violations of the wiring as it stands, with nothing routed
proc check_routing {marker_file} {
  detailed_route -output_drc $marker_file -check_only -verbose 0
}
