source flow/common/load.tcl
source flow/cluster/settings.tcl

read_stage place
read_mode func
set_dont_use $dont_use_cells
estimate_parasitics -placement

buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement

# Legalizing the repaired netlist moves some cells far enough to undo the
# repair on their paths, so timing is repaired once more from legal places.
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
check_placement

set routable [check_routability -report_file $build_dir/detail_congestion.rpt]
set report [open $build_dir/detail.rpt w]
puts $report "routable $routable"
close $report

write_stage detail
