source flow/top/load.tcl
source flow/top/settings.tcl

read_stage eco
filler_placement $top_fill_cells
global_connect
check_placement

set block [ord::get_db_block]
set report [open $build_dir/final.rpt w]
foreach kind {cells taps fill macros} {
  set count($kind) 0
  set area($kind) 0.0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set kind macros
  } elseif {$name eq $tap_cell} {
    set kind taps
  } elseif {$name in $top_fill_cells} {
    set kind fill
  } else {
    set kind cells
  }
  incr count($kind)
  set area($kind) [expr {$area($kind) + [to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}
foreach kind {cells taps fill macros} {
  puts $report [format "%s %d\n%s_area_um2 %.1f" $kind $count($kind) $kind $area($kind)]
}
close $report

write_stage final
write_verilog $build_dir/final.v
