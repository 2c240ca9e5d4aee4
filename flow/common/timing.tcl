source flow/common/load.tcl

set stage $::env(STAGE)
set mode $::env(MODE)
read_stage $stage
read_mode $mode
estimate_parasitics -placement

set prefix $build_dir/${stage}_$mode
set summary [open $prefix.rpt w]
puts $summary "stage $stage"
puts $summary "mode $mode"
puts $summary "corner $corner"
puts $summary [format "setup_wns_ps %.1f" [worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [worst_slack -min]]
close $summary

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > ${prefix}_setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 > ${prefix}_hold_paths.rpt
report_logic_depth_histogram > ${prefix}_depth.rpt
check_setup -unconstrained_endpoints
