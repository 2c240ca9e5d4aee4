source flow/common/load.tcl

read_liberty $::env(CLUSTER_LIB_$corner)

# the cluster abstract comes from the build folder, not from the platform
proc read_netlist {netlist} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs { read_lef $lef }
  foreach master $::macro_masters { read_lef [macro_lef $master] }
  read_lef $::env(CLUSTER_LEF)
  read_verilog $netlist
  link_design $::design
}
