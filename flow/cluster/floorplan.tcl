source flow/common/load.tcl
source flow/cluster/settings.tcl

read_netlist $build_dir/synth.v
set block [ord::get_db_block]

# netlist area before scan
set cells 0
set cell_area 0.0
set macros 0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        incr macros
        set macro_area [expr {$macro_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline from the starting utilization and the aspect
set core_area [expr {($cell_area + $macro_area) / $start_utilization}]
set core_width [snap [expr {sqrt($core_area / $aspect)}] $grid_x]
set core_height [snap [expr {$core_width * $aspect}] $grid_y]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set actual_aspect [expr {$core_height / $core_width}]
set sides [expr {max($core_height, $core_width) / min($core_height, $core_width)}]
if {$sides > 1.3} {
    error "core sides $core_width x $core_height are more than 1.3 to 1"
}

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set report [open $build_dir/floorplan.rpt w]
puts $report [format "standard_cells %d\nstandard_cell_area_um2 %.1f\nmacros %d\nmacro_area_um2 %.1f" \
    $cells $cell_area $macros $macro_area]
puts $report [format "core_um %.3f x %.3f\ndie_um %.3f x %.3f\naspect %.3f\nutilization %.3f" \
    $core_width $core_height $die_width $die_height $actual_aspect $utilization]
puts $report [format "rows %d" [llength [$block getRows]]]
close $report

write_stage floorplan
