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

# Every flop, clock gate and macro clock pin, with its slew. The timer's list
# of register clock pins leaves out the clock gates and the memories' write
# clocks, which are added by name.
set sink_pins [all_registers -clock_pins]
set listed {}
foreach pin $sink_pins { dict set listed [get_full_name $pin] 1 }
foreach pattern {fake* ICG*} {
    foreach cell [get_cells -hierarchical -quiet -filter "ref_name =~ $pattern" *] {
        foreach name {rclk wclk clk CLK} {
            set pin [get_pins -quiet [get_full_name $cell]/$name]
            if {![llength $pin] || [dict exists $listed [get_full_name $pin]]} continue
            dict set listed [get_full_name $pin] 1
            lappend sink_pins $pin
        }
    }
}
foreach pin $sink_pins {
    set kind [expr {[is_macro $pin] ? "macro" : ([is_clock_sink $pin] ? "flop" : "gate")}]
    set level top
    foreach instance $clusters {
        if {[inside $pin $instance]} {
            set level $instance
        }
    }
    puts $output "sink $level $kind [get_full_name $pin] [arrivals $pin] [format %.2f [get_property $pin slew_max_rise]]"
}

# each copy's clock pin, read at the pin itself
foreach instance $clusters {
    set pin [get_pins $instance/core_clk]
    if {[get_property $pin arrival_max_rise] eq ""} {
        error "no clock arrival at $instance/core_clk"
    }
    puts $output "cluster_pin $instance [get_full_name $pin] [arrivals $pin]"
}

# registers on the paths of the four interfaces
set interface {s_model_* s_feat_* m_score_* reg_*}
foreach port [get_ports $interface] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only]
    } else {
        set ends [get_fanin -to $port -startpoints_only]
    }
    set latest_clock ""
    foreach end $ends {
        if {[get_property $end is_port]} continue
        set pin [clock_pin [get_property $end instance]]
        puts $output "port_register $name [get_full_name $pin] [arrivals $pin]"
        set clock [get_property $pin arrival_max_rise]
        if {$latest_clock eq "" || $clock > $latest_clock} { set latest_clock $clock }
    }

    # An output's arrival at its pin, and the latest clock of the registers
    # behind it. An output without a register stops the session, because its
    # group could not be held to the clock budget.
    if {[get_property $port direction] eq "output"} {
        if {$latest_clock eq ""} {
            error "no register behind output $name"
        }
        set arrival [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
        puts $output [format "output %s %.2f %.2f" $name $arrival $latest_clock]
    }
}

# registers clocked apart for pin timing; the names can also match repair
# buffers on their nets, which are left out
set offset_cells {}
foreach cell [get_cells $::env(OFFSET_REGISTERS)] {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_register_clock]} {
            lappend offset_cells $cell
            puts $output "offset [get_full_name $pin] [arrivals $pin]"
        }
    }
}
if {![llength $offset_cells]} {
    error "no register matches the offset registers $::env(OFFSET_REGISTERS)"
}

# skew between launching and capturing clock pins, both checks, with the
# offset registers and again without their paths
proc write_skew {output prefix} {
    foreach check {setup hold} {
        set text ""
        with_output_to_variable text { report_clock_skew -$check -digits 2 }
        foreach line [split $text "\n"] {
            if {[regexp {^\s*(-?[\d.]+)\s+(source latency|target latency|clock uncertainty|CRPR|\w+ skew)\s*(\S*)} $line -> value what pin]} {
                puts $output "${prefix}_$check [string map {" " _} $what] $value $pin"
            }
        }
    }
}
write_skew $output skew
set_disable_timing $offset_cells
foreach cell $offset_cells { set_disable_timing -from CLK $cell }
write_skew $output apart
close $output
