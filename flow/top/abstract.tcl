source flow/top/load.tcl

set views $::env(VIEWS_DIR)
read_stage final
set ::clock_tree_built 1
read_sdc $::env(ABSTRACT_SDC)
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]

# the extraction that the final timing wrote for this corner
read_spef $build_dir/final_$corner.spef

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
