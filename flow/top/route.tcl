source flow/top/load.tcl
source flow/top/settings.tcl

read_stage groute
set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer $top_signal_layer \
  -verbose 1 -droute_end_iter $route_iterations

write_stage route
