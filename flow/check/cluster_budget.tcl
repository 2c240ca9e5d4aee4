source flow/common/platform.tcl

if {![file readable $::env(CLUSTER_NETLIST)]} {
    error "missing input CLUSTER_NETLIST: $::env(CLUSTER_NETLIST)"
}
foreach lib [cell_libs SS] { read_liberty $lib }
foreach master {fakeregfile_128x64 fakeregfile_64x64} { read_liberty [macro_lib $master] }
read_verilog $::env(CLUSTER_NETLIST)
link_design score_cluster

read_sdc [mode_sdc score_cluster $::env(MODE)]
write_sdc $::env(OUTPUT)
