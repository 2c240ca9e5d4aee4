source flow/top/load.tcl
source flow/common/scan.tcl
source flow/top/settings.tcl
source flow/top/dft.tcl

read_stage floorplan
set block [ord::get_db_block]
set scan_enable [net_of_port scan_en]

set swapped [swap_top_flops $scan_twin $scan_enable]
global_connect

# only the synchronizer keeps plain flops, and every clock gate tests on scan_en
set problems 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set plain [expr {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]}]
  if {$plain && [kept_flop $inst]} {
    incr kept
  } elseif {$plain} {
    puts "no scan twin for [$inst getName] ($master)"
    incr problems
  }
  if {[string match ICG* $master] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    puts "clock gate [$inst getName] has SE off scan_en"
    incr problems
  }
}
if {$kept != $synchronizer_flops} {
  puts "$kept flops with a clear, where the synchronizer has $synchronizer_flops"
  incr problems
}
if {$problems} { error "$problems registers or clock gates are not ready for scan" }

set report [open $build_dir/scan.rpt w]
puts $report "scan_flops $swapped"
puts $report "kept_flops $kept"
close $report

write_stage scan
