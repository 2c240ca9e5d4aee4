source flow/common/platform.tcl

foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_db $::env(ESTIMATE_DB)

# parasitics
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
    read_spef $::env(ESTIMATE_SPEF)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}

# workload activity
# The activity file sets an array and ends in a loop of the timer's own
# setters. Only its values are read here, and the loop is left out.
set handle [open $::env(ESTIMATE_ACTIVITY)]
set lines [split [read $handle] \n]
close $handle
set number 0
foreach line $lines {
    incr number
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name toggles duty]} {
        set activity([subst -nocommands -novariables $name]) [list $toggles $duty]
    } elseif {[string match "foreach *" $line]} {
        break
    } else {
        error "$::env(ESTIMATE_ACTIVITY):$number: cannot read '$line'"
    }
}
if {![array size activity]} { error "$::env(ESTIMATE_ACTIVITY): no values" }

set_cmd_units -time ns
set annotated 0
set pins 0
foreach pin [get_pins -hierarchical *] {
    incr pins
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists activity($name)]} {
        lassign $activity($name) toggles duty
        set_power_activity -pins $pin -density [expr {$toggles * 1e-9}] -duty $duty
        incr annotated
    }
}
foreach port [get_ports -quiet *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input" && [info exists activity($name)]} {
        lassign $activity($name) toggles duty
        set_power_activity -input_ports $port -density [expr {$toggles * 1e-9}] -duty $duty
    }
}
if {$annotated == 0} { error "no pin is in $::env(ESTIMATE_ACTIVITY)" }

# report
set report ""
with_output_to_variable report { report_power -digits 6 }
set out [open $::env(ESTIMATE_OUT) w]
puts $out $report
puts $out "annotated $annotated of $pins pins"
foreach group {Sequential Combinational Clock Macro Pad Total} {
    if {![regexp -line "^$group\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)\\s+(\\S+)" $report -> internal switching leakage total]} {
        error "no $group line in the power report"
    }
    puts $out [format "estimate_mw %s %.3f %.3f %.3f %.3f" [string tolower $group] \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
close $out
puts $report
puts "annotated $annotated of $pins pins"
