source flow/common/platform.tcl

set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

foreach lib [cell_libs SS] { read_liberty $lib }
foreach master $::env(SYNTH_MACROS) { read_liberty [macro_lib $master] }

read_lef $tech_lef
read_lef {*}$cell_lefs
foreach master $::env(SYNTH_MACROS) { read_lef [macro_lef $master] }

set_dont_use $dont_use_cells

# the signoff rtl check pairs registers by name, and the scan chains need every
# flop the RTL writes, so registers are neither joined nor inverted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs core_rst_n

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages
report_results
write_netlist $out_dir/synth.v

report_cell_usage > $out_dir/synth_cells.rpt
report_checks -path_count 5 > $out_dir/synth_paths.rpt

# standard cells and macros apart, from the usage table
set count(cells) 0
set count(macros) 0
set area(cells) 0.0
set area(macros) 0.0
set usage [open $out_dir/synth_cells.rpt]
foreach line [split [read $usage] \n] {
    if {[scan $line "%d %f %s" number cell_area master] != 3 || $master eq "cells"} continue
    set kind [expr {$master in $::env(SYNTH_MACROS) ? "macros" : "cells"}]
    incr count($kind) $number
    set area($kind) [expr {$area($kind) + $cell_area}]
}
close $usage
set summary [open $out_dir/synth.rpt w]
puts $summary [format "standard_cells %d\nstandard_cell_area_um2 %.1f\nmacros %d\nmacro_area_um2 %.1f" \
    $count(cells) $area(cells) $count(macros) $area(macros)]
close $summary
