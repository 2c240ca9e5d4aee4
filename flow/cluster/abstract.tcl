source flow/common/load.tcl
source flow/cluster/settings.tcl

set views $build_dir/views
read_stage final
set ::clock_tree_built 1
read_sdc $views/$design.sdc
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# the top's flat timing reads the same extraction that this view is timed with
extract_parasitics -ext_model_file $rc_rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    write_verilog -remove_cells [concat $tap_cell $cluster_fill_cells] $views/$design.v
}
