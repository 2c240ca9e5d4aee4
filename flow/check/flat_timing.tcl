source flow/check/flat_load.tcl

set sides $::env(SIDES)
set output [open $::env(OUTPUT) w]
puts $output "corner $corner"
puts $output "mode $mode"
puts $output "clocks $::env(CLOCKS)"
puts $output "sides $sides"
puts $output [format "setup_wns %.2f" [worst_slack -max]]
puts $output [format "setup_tns %.2f" [total_negative_slack -max]]
puts $output [format "hold_wns %.2f" [worst_slack -min]]
puts $output [format "hold_tns %.2f" [total_negative_slack -min]]

# mean register clock arrival of each copy, midway between early and late;
# ideal clocks arrive at 0 whatever the raw graph arrival on the clock net says
foreach instance $clusters {
    if {$::env(CLOCKS) ne "propagated"} {
        puts $output "mean_arrival $instance 0.00 0"
        continue
    }
    set total 0.0
    set count 0
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![inside $pin $instance] || [is_macro $pin] || ![is_clock_sink $pin]} continue
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        set total [expr {$total + ($early + $late) / 2.0}]
        incr count
    }
    if {$count == 0} {
        error "no registers found in $instance"
    }
    puts $output [format "mean_arrival %s %.2f %d" $instance [expr {$total / $count}] $count]
}

# worst path through every cluster port for each side, one json block each
foreach instance $clusters {
    foreach pin [get_pins $instance/*] {
        set port [string range [get_full_name $pin] [string length $instance/] end]
        if {$port in {core_clk scan_en}} continue
        set direction [get_property $pin direction]

        # a pin that one side leaves unconnected carries no path across
        if {![llength [get_fanin -to $pin -startpoints_only]] || ![llength [get_fanout -from $pin -endpoints_only]]} {
            puts $output "port $instance $port $direction open"
            continue
        }
        foreach side $sides {
            set text ""
            with_output_to_variable text {
                report_checks -through $pin -path_delay [expr {$side eq "setup" ? "max" : "min"}] -format json -digits 3
            }
            puts $output "port $instance $port $direction $side"
            puts $output [string trim $text]
            puts $output "end"
        }
    }
}

foreach side $sides {
    report_checks -path_delay [expr {$side eq "setup" ? "max" : "min"}] -group_path_count 10 \
        -format full_clock_expanded -digits 1 > $::env(OUTPUT).$side.paths
}
close $output
