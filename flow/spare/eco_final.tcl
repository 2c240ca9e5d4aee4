source flow/top/load.tcl

# the spliced DEF as the database and netlist of the change
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef [macro_lef $master] }
read_lef $::env(CLUSTER_LEF)
read_def $build_dir/final.def
write_db $build_dir/final.odb
write_verilog $build_dir/final.v
