source flow/top/load.tcl
source flow/top/settings.tcl

read_stage groute

# Signal wires start at M2, as in the cluster. With M1 open the router joined
# pin accesses by M1 jogs across the pin bars, over the cells' own V0 cuts.
set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer
detailed_route -output_drc $build_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_signal_layer \
  -verbose 1 -droute_end_iter $route_iterations

write_stage route
