source flow/top/load.tcl

set mode $::env(MODE)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}]
read_stage $stage

# behind the tree the port budgets count from the registers' mean arrival
if {$stage ne "place"} { set ::clock_tree_built 1 }
read_mode $mode
if {$stage ne "place"} { set_propagated_clock [all_clocks] }
switch $stage {
  place - clock { estimate_parasitics -placement }
  groute { estimate_parasitics -global_routing }
  default {
    if {[info exists ::env(ROUTED_SPEF)]} {
      file copy -force $::env(ROUTED_SPEF) $build_dir/${stage}_$corner.spef
    } else {
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $build_dir/${stage}_$corner.spef
    }
    read_spef $build_dir/${stage}_$corner.spef
  }
}

set prefix $build_dir/${stage}_$mode
if {$stage ne "place"} { append prefix _$corner }
set summary [open $prefix.rpt w]
puts $summary "stage $stage"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [total_negative_slack -min]]
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > ${prefix}_hold_paths.rpt

# the worst setup and hold of each register pair named, such as a change's new paths
if {[info exists ::env(NEW_PATHS)]} {
  set pairs [open $::env(NEW_PATHS)]
  set report [open ${prefix}_new_paths.rpt w]
  puts $report "launch capture setup_ps hold_ps"
  foreach line [split [string trim [read $pairs]] \n] {
    lassign $line launch capture
    set slacks {}
    foreach delay {max min} {
      set path [find_timing_paths -from [get_cells $launch] -to [get_cells $capture] -path_delay $delay]
      if {[llength $path] == 0} { error "no path from $launch to $capture" }
      lappend slacks [format %.1f [get_property [lindex $path 0] slack]]
    }
    puts $report "$launch $capture [join $slacks]"
  }
  close $pairs
  close $report
}
if {$stage ne "place"} {
  report_clock_skew > ${prefix}_skew.rpt
  report_clock_latency -include_internal_latency >> ${prefix}_skew.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
}
check_setup -verbose -unconstrained_endpoints
