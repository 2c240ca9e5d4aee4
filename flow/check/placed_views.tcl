source flow/common/platform.tcl

foreach lib [cell_libs SS] { read_liberty $lib }
foreach master $::env(MACROS) { read_liberty [macro_lib $master] }
if {$::env(CLUSTER_LIB) ne ""} {
    read_liberty $::env(CLUSTER_LIB)
}
read_db $::env(DATABASE)

# wires estimated from the placement stand in for extraction until routing
source $platform_dir/setRC.tcl
estimate_parasitics -placement -spef_file $::env(OUTPUT).spef
write_verilog $::env(OUTPUT).v
