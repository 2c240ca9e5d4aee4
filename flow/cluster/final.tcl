source flow/common/load.tcl
source flow/cluster/settings.tcl

read_stage eco

filler_placement $cluster_fill_cells
global_connect
check_placement

write_stage final
write_verilog -remove_cells [concat $tap_cell $cluster_fill_cells] $build_dir/final.v
