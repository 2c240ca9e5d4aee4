source flow/common/platform.tcl

# the change mapped onto the spare cells' kinds alone
foreach lib [cell_libs SS] { read_liberty $lib }
set_dont_use *
unset_dont_use $::env(SPARE_KINDS)
set_port_buffer -none

read_rtl -top $::env(CHANGE_TOP) {*}$::env(CHANGE_RTL)
read_sdc $::env(CHANGE_SDC)

# fastest against the inputs' arrivals, so that late inputs enter near the outputs
synthesize -goal speed
report_results
write_netlist $::env(CHANGE_NETLIST)
