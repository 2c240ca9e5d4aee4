source flow/common/platform.tcl

set top tree_scorer
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

foreach lib [cell_libs SS] { read_liberty $lib }
foreach master $::env(SYNTH_MACROS) { read_liberty [macro_lib $master] }
read_liberty $::env(CLUSTER_LIB)

read_lef $tech_lef
read_lef {*}$cell_lefs
foreach master $::env(SYNTH_MACROS) { read_lef [macro_lef $master] }
read_lef $::env(CLUSTER_LEF)

set_dont_use $dont_use_cells
# the reset synchronizer asserts asynchronously, so its two flops need a clear;
# they have no scan twin and stay off the chains
unset_dont_use DFFASRHQNx1_ASAP7_75t_R

# registers keep their names and polarity, as in the cluster
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# the cluster is hardened apart and placed four times
read_rtl -top $top -blackbox score_cluster {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/synth.v

report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 5 > $out_dir/synth_paths.rpt

set count(cells) 0
set count(macros) 0
set area(cells) 0.0
set area(macros) 0.0
set usage [open $out_dir/synth_cells.rpt]
foreach line [split [read $usage] \n] {
  if {[scan $line "%d %f %s" number cell_area master] != 3 || $master eq "cells"} continue
  set kind [expr {$master in [concat $::env(SYNTH_MACROS) score_cluster] ? "macros" : "cells"}]
  incr count($kind) $number
  set area($kind) [expr {$area($kind) + $cell_area}]
}
close $usage
set summary [open $out_dir/synth.rpt w]
puts $summary [format "standard_cells %d\nstandard_cell_area_um2 %.1f\nmacros %d\nmacro_area_um2 %.1f" \
  $count(cells) $area(cells) $count(macros) $area(macros)]
close $summary
