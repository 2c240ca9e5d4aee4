source flow/common/load.tcl
source flow/common/scan.tcl
source flow/cluster/settings.tcl

read_stage pdn
set block [ord::get_db_block]
set scan_enable [net_of_port scan_en]

set swapped [swap_scan_flops $scan_twin $scan_enable]
global_connect

# no plain flop may stay, and every clock gate takes its test enable from scan_en
set problems 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
        puts "no scan twin for [$inst getName] ($master)"
        incr problems
    }
    if {[string match ICG* $master] && [[$inst findITerm SE] getNet] ne $scan_enable} {
        puts "clock gate [$inst getName] has SE off scan_en"
        incr problems
    }
}
if {$problems} { error "$problems registers or clock gates are not ready for scan" }

set report [open $build_dir/scan.rpt w]
puts $report "scan_flops $swapped"
close $report

write_stage scan
