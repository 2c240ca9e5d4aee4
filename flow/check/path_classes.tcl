source flow/check/flat_load.tcl

# every failing endpoint, flat over both levels, by the class of its worst path
proc level_of {pin} {
    foreach instance $::clusters {
        if {[inside $pin $instance]} { return $instance }
    }
    return top
}

proc port_group {port} {
    foreach prefix {s_model s_feat m_score reg scan core} {
        if {[string match ${prefix}_* [get_full_name $port]]} { return $prefix }
    }
    return other
}

proc path_class {start end} {
    set from [level_of $start]
    set to [level_of $end]
    if {$from eq "top" && [get_property $start is_port]} { return "top_inputs_[port_group $start]" }
    if {$to eq "top" && [get_property $end is_port]} { return "top_outputs_[port_group $end]" }
    if {$from eq $to} {
        return [expr {$from eq "top" ? "top_internal" : "cluster_internal"}]
    }
    # a path between levels is counted at the cluster whose port it crosses
    return "cluster_ports_[expr {$to eq "top" ? $from : $to}]"
}

set output [open $::env(OUTPUT) w]
puts $output "corner $corner"
puts $output "mode $mode"
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    array unset worst
    array unset count
    array unset example
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 200000 -endpoint_path_count 1 -slack_max 0] {
        set start [get_property $path_end startpoint]
        set end [get_property $path_end endpoint]
        set slack [get_property $path_end slack]
        set class [path_class $start $end]
        incr count($class)
        if {![info exists worst($class)] || $slack < $worst($class)} {
            set worst($class) $slack
            set example($class) "[get_full_name $start] [get_full_name $end]"
        }
    }
    foreach class [lsort [array names count]] {
        puts $output [format "%s %s %.1f %d %s" $check $class $worst($class) $count($class) $example($class)]
    }
    puts $output "$check done"
}

# worst slack of each port group, failing or not
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach direction {input output} {
        foreach group {s_model s_feat m_score reg} {
            set ports [get_ports -quiet "${group}_*" -filter "direction == $direction"]
            if {![llength $ports]} continue
            set option [expr {$direction eq "input" ? "-from" : "-to"}]
            set path_end [lindex [find_timing_paths $option $ports -path_delay $side -group_path_count 1] 0]
            if {$path_end eq ""} {
                puts $output "$check ${direction}s_$group unconstrained"
                continue
            }
            puts $output [format "%s %ss_%s worst %.1f %s %s" $check $direction $group [get_property $path_end slack] \
                [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
        }
    }
}
close $output
