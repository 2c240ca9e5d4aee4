# release 1.6: release 1.5's cluster settings, unchanged
source flow/cluster/power.tcl
