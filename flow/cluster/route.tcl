source flow/common/load.tcl
source flow/cluster/reports.tcl
source flow/cluster/settings.tcl
source $::env(LAYOUT_HOOKS)

read_stage cts
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers

# global route, judged before any detailed routing
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_timing_summary $build_dir/route_global.rpt
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_setup $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
write_timing_summary $build_dir/route_repaired.rpt
write_clock_report $build_dir/route_clock.rpt
write_db $build_dir/global.odb

# the detailed route starts only from timing that is nearly met
if {[worst_slack -max] < $route_slack_floor} {
    error "setup slack [format %.1f [worst_slack -max]] ps at global route is under $route_slack_floor ps"
}

detailed_route -top_routing_layer $route_top_layer -bottom_routing_layer M2 -output_drc $build_dir/route_drc.rpt
lassign [check_routed_layout $build_dir/route_drc.rpt] opens markers

write_stage route

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/route.spef
read_spef $build_dir/route.spef
write_timing_summary $build_dir/route.rpt
set report [open $build_dir/route.rpt a]
puts $report "wiring_opens $opens\nrouter_markers $markers"
close $report
