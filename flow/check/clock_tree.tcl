source flow/check/flat_load.tcl

set output [open $::env(OUTPUT) w]
puts $output "corner $corner"
puts $output "mode $mode"
puts $output "clocks $::env(CLOCKS)"

proc arrivals {pin} {
    return [format "%.2f %.2f" [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

proc clock_pin {instance} {
    foreach pin [get_pins -of_objects $instance] {
        if {[get_property $pin is_register_clock]} {
            return $pin
        }
    }
    error "no clock pin on [get_full_name $instance]"
}

# every flop, clock gate and macro clock pin
foreach pin [all_registers -clock_pins] {
    set kind [expr {[is_macro $pin] ? "macro" : ([is_clock_sink $pin] ? "flop" : "gate")}]
    set level top
    foreach instance $clusters {
        if {[inside $pin $instance]} {
            set level $instance
        }
    }
    puts $output "sink $level $kind [get_full_name $pin] [arrivals $pin]"
}

# each copy's clock pin, timed at the first cells that its net reaches inside
foreach instance $clusters {
    set loads [get_fanout -from [get_pins $instance/core_clk] -pin_levels 1]
    set count 0
    foreach pin $loads {
        if {[inside $pin $instance] && ![get_property $pin is_hierarchical]} {
            puts $output "cluster_pin $instance [get_full_name $pin] [arrivals $pin]"
            incr count
        }
    }
    if {$count == 0} {
        error "the clock of $instance reaches no cell"
    }
}

# registers on the paths of the four interfaces, and the slack of those ports
# counted from the edge at the core_clk port
set interface {s_model_* s_feat_* m_score_* reg_*}
foreach port [get_ports $interface] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [get_fanout -from $port -endpoints_only]
    } else {
        set ends [get_fanin -to $port -startpoints_only]
    }
    set slack [get_property $port slack_max]
    puts $output "port $name $direction $slack"
    foreach end $ends {
        if {[get_property $end is_port]} continue
        set pin [clock_pin [get_property $end instance]]
        puts $output "port_register $name [get_full_name $pin] [arrivals $pin]"
    }
}

# skew between launching and capturing clock pins, both checks
foreach check {setup hold} {
    set text ""
    with_output_to_variable text { report_clock_skew -$check -digits 2 }
    foreach line [split $text "\n"] {
        if {[regexp {^\s*(-?[\d.]+)\s+(source latency|target latency|clock uncertainty|CRPR|\w+ skew)\s*(\S*)} $line -> value what pin]} {
            puts $output "skew_$check [string map {" " _} $what] $value $pin"
        }
    }
}
close $output
