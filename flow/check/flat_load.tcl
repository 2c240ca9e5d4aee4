source flow/common/platform.tcl

set corner $::env(CORNER)
set mode $::env(MODE)
set clusters {u_cluster_sw u_cluster_nw u_cluster_se u_cluster_ne}
set_thread_count $::env(THREADS)

# a missing view must stop the session, never leave a net without parasitics
foreach name {CLUSTER_NETLIST CLUSTER_SPEF TOP_NETLIST TOP_SPEF} {
    if {![file readable $::env($name)]} {
        error "missing input $name: $::env($name)"
    }
}

foreach lib [cell_libs $corner] { read_liberty $lib }
foreach master {fakeregfile_128x64 fakeregfile_64x64 fakeram7_2048x39} { read_liberty [macro_lib $master] }

read_verilog $::env(CLUSTER_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier tree_scorer

foreach instance $clusters { read_spef -path $instance $::env(CLUSTER_SPEF) }
read_spef $::env(TOP_SPEF)

# With the tree built, the top's port delays count from the mean register
# arrival, as at sign-off. The port-edge reference reads them before the clock
# is propagated, so they count from the edge at the core_clk port instead.
if {$::env(CLOCKS) eq "propagated" && $::env(PORT_REFERENCE) eq "mean"} {
    set ::clock_tree_built 1
}
read_sdc [mode_sdc tree_scorer $mode]
if {$::env(CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}

# the output loads came after the parasitics, and only a fresh read times them
read_spef $::env(TOP_SPEF)

# the cluster's own derate on its register files, which the top constraints do not name
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_*]

if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
    read_sdc $::env(EXTRA_SDC)
}

proc is_clock_sink {pin} {
    set master [get_property [get_property $pin instance] ref_name]
    return [expr {![string match ICG* $master]}]
}

proc is_macro {pin} {
    set master [get_property [get_property $pin instance] ref_name]
    return [string match fake* $master]
}

proc inside {pin instance} {
    return [string match "$instance/*" [get_full_name $pin]]
}
