source flow/common/platform.tcl

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master $::env(MACROS) { read_lef [macro_lef $master] }
if {$::env(CLUSTER_LEF) ne ""} {
    read_lef $::env(CLUSTER_LEF)
}
if {![file readable $::env(DEF)]} {
    error "missing input DEF: $::env(DEF)"
}
read_def $::env(DEF)

# the kit has one set of extraction rules, so one file serves every corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUTPUT).spef
write_verilog $::env(OUTPUT).v
