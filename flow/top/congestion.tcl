source flow/top/load.tcl
source flow/top/settings.tcl
source $::env(LAYOUT_HOOKS)

# A trial global route on the clock stage with no rounds of rip-up, so that
# the report holds every gcell edge that the first routes overfill. Its
# guides are not kept.
read_stage clock
set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer
global_route -congestion_iterations 0 -allow_congestion -congestion_report_file $build_dir/trial_congestion.rpt -verbose
