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

# On the memories in R0 an M5 track runs down the middle of the M4 pin column,
# and the router then climbs to M5 at every pin, where the stubs of
# neighbouring pins collide. A thin M5 blockage over that column makes it
# reach the pins along M4, as it does on the mirrored memories.
set block [ord::get_db_block]
set m5 [[[ord::get_db] getTech] findLayer M5]
set m5_grid [$block findTrackGrid $m5]
set m5_tracks [$m5_grid getGridX]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set column [[$inst findITerm [lindex $macro_clock_pins 0]] getBBox]
    set on_track 0
    foreach x $m5_tracks {
        if {$x > [$column xMin] && $x < [$column xMax]} { set on_track 1; break }
    }
    if {!$on_track} continue
    set box [$inst getBBox]
    odb::dbObstruction_create $block $m5 [$column xMin] [$box yMin] [$column xMax] [$box yMax]
    puts "M5 kept off the pin column of [$inst getName]"
}

# global route, judged before any detailed routing
global_route -congestion_report_file $build_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_timing_summary $build_dir/route_global.rpt
report_worst_slack -max
report_worst_slack -min

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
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
