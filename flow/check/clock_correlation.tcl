# The clock at each cluster pin and the hold and setup slack into each
# cluster, from one parasitics file, so that two extractions of one layout
# can be set side by side.
source flow/common/platform.tcl
foreach lib [cell_libs $::env(CORRELATION_CORNER)] { read_liberty $lib }
foreach master $::env(MACROS) { read_liberty [macro_lib $master] }
read_liberty $::env(CLUSTER_LIB)
read_db $::env(CORRELATION_DB)
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set clusters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "score_cluster"} { lappend clusters [$inst getName] }
}
if {![llength $clusters]} { error "no cluster instance in $::env(CORRELATION_DB)" }

read_spef $::env(CORRELATION_SPEF)
set out [open $::env(CORRELATION_OUT) w]
puts $out "extraction corner instance clock_pin_ps hold_ps hold_pin setup_ps"
set name $::env(CORRELATION_NAME)
foreach cluster [lsort $clusters] {
  set pin [get_pins $cluster/core_clk]
  set arrival [expr {[get_property $pin arrival_max_rise]}]
  set inputs [get_pins -of_objects [get_cells $cluster] -filter "direction == input"]
  set inputs [lsearch -all -inline -not -exact $inputs $pin]
  set path [lindex [find_timing_paths -path_delay min -to $inputs -sort_by_slack] 0]
  set hold [get_property $path slack]
  set hold_pin [get_full_name [get_property $path endpoint]]
  set setup [get_property [lindex [find_timing_paths -path_delay max -to $inputs -sort_by_slack] 0] slack]
  puts $out [format "%s %s %s %.1f %.1f %s %.1f" $name $::env(CORRELATION_CORNER) $cluster $arrival $hold $hold_pin $setup]
}
close $out
