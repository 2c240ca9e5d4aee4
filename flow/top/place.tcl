source flow/top/load.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/dft.tcl

read_stage scan
read_mode func
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

# cluster chains pass straight through, so the top's own chains follow them
set lengths [stitch_top_chains [expr {4 * $cluster_chains}] $top_chains $scan_band]

detailed_placement
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

set report [open $build_dir/place.rpt w]
puts $report "chain_lengths $lengths"
close $report

write_stage place
