source flow/common/load.tcl
source flow/cluster/settings.tcl

read_stage place
read_mode func
set_dont_use $dont_use_cells
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
repair_setup $setup_margin
detailed_placement

# Legalizing the repaired netlist moves some cells far enough to undo the
# repair on their paths, so timing is repaired once more from legal places.
estimate_parasitics -placement
repair_setup $setup_margin
detailed_placement
improve_placement
check_placement

# placed size: logic, taps and macros apart
set block [ord::get_db_block]
set count(cells) 0
set count(taps) 0
set count(macros) 0
set area(cells) 0.0
set area(taps) 0.0
set area(macros) 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macros" : [$master getName] eq $tap_cell ? "taps" : "cells"}]
    incr count($kind)
    set area($kind) [expr {$area($kind) + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
set core [$block getCoreArea]
set core_area [expr {[to_microns [$core dx]] * [to_microns [$core dy]]}]
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [to_microns [$box dx]] * [to_microns [$box dy]]}]
}
set free_area [expr {$row_area - $area(taps)}]
set report [open $build_dir/detail.rpt w]
puts $report [format "standard_cells %d\nstandard_cell_area_um2 %.1f\ntaps %d\nmacros %d\nmacro_area_um2 %.1f" \
    $count(cells) $area(cells) $count(taps) $count(macros) $area(macros)]
puts $report [format "utilization %.3f" [expr {($area(cells) + $area(taps) + $area(macros)) / $core_area}]]
puts $report [format "free_row_area_um2 %.1f\nrow_density %.3f" $free_area [expr {$area(cells) / $free_area}]]
close $report

write_stage detail

# a trial global route for congestion only; its guides are not kept
global_route -verbose -allow_congestion -congestion_report_file $build_dir/detail_congestion.rpt
