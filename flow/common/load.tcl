source flow/common/platform.tcl

set build_dir $::env(BUILD_DIR)
set design $::env(DESIGN)
set macro_masters $::env(MACROS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set_thread_count $::env(THREADS)

# CORNERS (such as "SS FF") loads several corners for repair, the first of them as corner
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
    set corners $::env(CORNERS)
    set corner [lindex $corners 0]
    define_corners {*}$corners
    foreach name $corners {
        foreach lib [cell_libs $name] { read_liberty -corner $name $lib }
        foreach master $macro_masters { read_liberty -corner $name [macro_lib $master] }
    }
} else {
    set corners [list $corner]
    foreach lib [cell_libs $corner] { read_liberty $lib }
    foreach master $macro_masters { read_liberty [macro_lib $master] }
}

proc read_netlist {netlist} {
    read_lef $::tech_lef
    foreach lef $::cell_lefs { read_lef $lef }
    foreach master $::macro_masters { read_lef [macro_lef $master] }
    read_verilog $netlist
    link_design $::design
}

proc read_stage {name} {
    read_db $::build_dir/$name.odb
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb
    write_def $::build_dir/$name.def
}

proc read_mode {mode} {
    read_sdc [mode_sdc $::design $mode]
    source $::platform_dir/setRC.tcl
}

proc to_dbu {microns} {
    return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}
