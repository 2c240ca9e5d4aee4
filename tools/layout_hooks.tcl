# laypnr's own commands, behind the procs that the layout scripts call

# The builder spends skew on timing unless -max_skew bounds it.
proc build_clock_tree {buffers root max_skew} {
    clock_tree_synthesis -buf_list $buffers -root_buf $root -max_skew $max_skew
}

# {opens markers} of a routed layout: opens by metal alone, and the router's
# rule markers counted afresh into drc_report
proc check_routed_layout {drc_report} {
    set opens [check_wiring]
    detailed_route -check_only -output_drc $drc_report
    if {![file exists $drc_report]} { error "the router wrote no report $drc_report" }
    set markers 0
    set file [open $drc_report]
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" $line]} { incr markers }
    }
    close $file
    return [list $opens $markers]
}
