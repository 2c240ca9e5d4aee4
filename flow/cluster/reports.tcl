# {pin arrival} of every register and memory clock pin at one corner, midway
# between the early and the late rising edge
proc clock_arrivals {corner} {
    set found {}
    foreach pin [all_registers -clock_pins] {
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            dict set found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    if {![dict size $found]} { error "no clock arrival found at corner $corner" }
    return $found
}

proc spread {values} {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [format "%d min %.1f mean %.1f max %.1f spread %.1f" [llength $values] $low $mean $high [expr {$high - $low}]]
}

# insertion from the clock port to flops and memories, and the spread over both
proc write_clock_report {file} {
    set report [open $file w]
    foreach corner $::corners {
        set flops {}
        set memories {}
        dict for {pin time} [clock_arrivals $corner] {
            if {[get_property [get_cells -of_objects [get_pins $pin]] ref_name] in $::macro_masters} {
                lappend memories $time
            } else {
                lappend flops $time
            }
        }
        puts $report "$corner flops [spread $flops]"
        if {[llength $memories]} { puts $report "$corner memories [spread $memories]" }
        puts $report "$corner all [spread [concat $flops $memories]]"
    }
    close $report
}

# worst setup, total negative setup and worst hold slack at each corner
proc write_timing_summary {file} {
    set report [open $file w]
    foreach corner $::corners {
        puts $report [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" $corner \
            [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
    }
    close $report
}
