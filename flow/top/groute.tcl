source flow/top/load.tcl
source flow/top/settings.tcl
source $::env(LAYOUT_HOOKS)

read_stage clock
set ::clock_tree_built 1
read_mode func
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose

# repair on the global routes, at the slow and the fast corner
estimate_parasitics -global_routing
repair_setup $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -start_incremental
global_route -end_incremental

write_stage groute
