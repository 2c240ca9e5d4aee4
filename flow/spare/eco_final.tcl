source flow/top/load.tcl

# the spliced DEF as the database and netlist of the change
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
foreach master $macro_masters { read_lef [macro_lef $master] }
read_lef $::env(CLUSTER_LEF)
read_def $build_dir/final.def

# the spliced wiring, each branch joined to its net's own, checked whole
source $::env(LAYOUT_HOOKS)
check_routing $build_dir/final_drc.rpt
if {[file size $build_dir/final_drc.rpt] > 0} { error "the spliced wiring has markers in $build_dir/final_drc.rpt" }
puts "eco final: no marker in the spliced wiring"

write_db $build_dir/final.odb
write_verilog $build_dir/final.v
