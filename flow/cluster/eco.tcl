source flow/common/load.tcl
source flow/cluster/reports.tcl
source flow/cluster/settings.tcl
source $::env(LAYOUT_HOOKS)

read_stage route
set ::clock_tree_built 1
read_mode func
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco_before.spef
read_spef $build_dir/eco_before.spef
write_timing_summary $build_dir/eco_before.rpt

# pins and places of every net, to find the wires that the repair spoils
proc net_shape {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set before [$net getName] [net_shape $net]
}

global_route -start_incremental
repair_setup $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin

# The test enable is a constant in both modes, so the timer gives its net no
# slew. Where it also reaches the memories' clock gates at the macro edges,
# its slew is repaired on the extracted wires with the constant lifted.
if {[info exists test_enable_repair]} {
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis 0 [get_ports scan_en]
}
detailed_placement
check_placement

set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_shape $net]} continue
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
detailed_route -top_routing_layer $route_top_layer -bottom_routing_layer M2 -output_drc $build_dir/eco_drc.rpt
lassign [check_routed_layout $build_dir/eco_drc.rpt] opens markers

write_stage eco

extract_parasitics -ext_model_file $rc_rules
write_spef $build_dir/eco.spef
read_spef $build_dir/eco.spef
write_timing_summary $build_dir/eco.rpt
write_clock_report $build_dir/eco_clock.rpt
set report [open $build_dir/eco.rpt a]
puts $report "rerouted_nets $rerouted\nwiring_opens $opens\nrouter_markers $markers"
close $report
