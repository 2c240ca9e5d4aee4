source flow/common/load.tcl
source flow/common/scan.tcl
source flow/cluster/settings.tcl

read_stage scan
read_mode func
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

set lengths [stitch_chains $scan_chains $scan_band]
set report [open $build_dir/place.rpt w]
puts $report "chain_lengths $lengths"
puts $report [format "scan_links_um %.0f" [to_microns $scan_link_dbu]]
close $report

# spare groups join after the chains, so that none is stitched
if {[info exists spare_groups]} {
  source flow/common/spares.tcl
  set clock_net [[[ord::get_db_block] findBTerm core_clk] getNet]
  add_spares $spare_groups $spare_bins $spare_regions $clock_net $build_dir/spares.txt
  global_connect
}

estimate_parasitics -placement
report_wns
report_tns
check_setup -unconstrained_endpoints

write_stage place
