source flow/common/load.tcl

set views $build_dir/views
read_stage detail
read_sdc $views/$design.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
