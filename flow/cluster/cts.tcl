source flow/common/load.tcl
source flow/cluster/reports.tcl
source flow/cluster/settings.tcl
source $::env(LAYOUT_HOOKS)

read_stage detail
read_mode func
set_dont_use $dont_use_cells
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# The builder gives the memories a tree of their own, which clocks them well
# before the flops. Each memory gets a buffer of its own beside its clock
# pins instead, and the tree balances through that buffer like through any
# other cell of the design.
set clock_net [[$block findBTerm core_clk] getNet]
set memory_clock_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pins [lmap pin $macro_clock_pins { [$inst findITerm $pin] getBBox }]
    set x [expr {([[lindex $pins 0] xCenter] + [[lindex $pins 1] xCenter]) / 2}]
    set y [expr {([[lindex $pins 0] yCenter] + [[lindex $pins 1] yCenter]) / 2}]
    set outside [expr {$x < [[$inst getBBox] xCenter] ? -[to_dbu 3.5] : [to_dbu 2.5]}]

    # A memory clocked by access keeps its clock gates, each moved beside its
    # own pin, and the tree balances through the gates.
    set gated [lmap pin $macro_clock_pins { expr {[[$inst findITerm $pin] getNet] ne $clock_net} }]
    if {0 ni $gated} {
        foreach pin $macro_clock_pins box $pins {
            set net [[$inst findITerm $pin] getNet]
            set gate [[$net getFirstOutput] getInst]
            if {[[$gate findITerm CLK] getNet] ne $clock_net} { error "[$inst getName]/$pin is not gated from core_clk" }
            $gate swapMaster [[ord::get_db] findMaster $memory_clock_gate]
            $gate setLocation [expr {[$box xCenter] + $outside}] [expr {[$box yCenter] - [to_dbu 0.5]}]
            $gate setPlacementStatus PLACED
            $gate setDoNotTouch 1
            $net setDoNotTouch 1
            lappend memory_clock_cells $gate
        }
        continue
    }
    if {1 in $gated} { error "[$inst getName] has one clock pin gated and one free" }

    regsub -all {[^A-Za-z0-9_]} [$inst getName] _ stem
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] memory_clock_buffer_$stem]
    set net [odb::dbNet_create $block memory_clock_$stem]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $clock_net
    [$buffer findITerm Y] connect $net
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation [expr {$x + $outside}] [expr {$y - [to_dbu 0.5]}]
    $buffer setPlacementStatus PLACED
}
global_connect

# The pin channels are blocked to cells, which would push these buffers up to
# 33 um from the clock pins of the north memories. The blockages are lifted
# while the buffers are legalized into the channels and restored around them.
set channels {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend channels [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]] [$blockage getMaxDensity]]
    odb::dbBlockage_destroy $blockage
}
detailed_placement
if {[llength [get_cells -quiet memory_clock_buffer_*]]} {
    set memory_clock_cells [lmap buffer [get_cells memory_clock_buffer_*] { $block findInst [get_full_name $buffer] }]
}
set pockets {}
foreach inst $memory_clock_cells {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend pockets [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}
foreach channel $channels {
    lassign $channel x0 y0 x1 y1 density
    set bottom $y0
    foreach pocket [lsort -real -index 1 $pockets] {
        lassign $pocket px0 py0 px1 py1
        if {$px1 <= $x0 || $px0 >= $x1 || $py1 <= $bottom || $py0 >= $y1} continue
        if {$py0 > $bottom} { create_blockage -region [list $x0 $bottom $x1 $py0] -max_density $density }
        set bottom $py1
    }
    if {$bottom < $y1} { create_blockage -region [list $x0 $bottom $x1 $y1] -max_density $density }
}

# untouched, or the builder grows a tree of its own behind each of them
if {[llength [get_cells -quiet memory_clock_buffer_*]]} {
    set_dont_touch [get_cells memory_clock_buffer_*]
    set_dont_touch [get_nets memory_clock_*]
}
# the tree may take a flavour that the rest of the design may not
unset_dont_use [concat $clock_buffers $clock_root_buffer]
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew
set_dont_use $dont_use_cells
set_propagated_clock [all_clocks]
estimate_parasitics -placement
write_clock_report $build_dir/cts_tree.rpt

# port budgets now count from the mean register clock
set ::clock_tree_built 1
read_mode func
set_wire_rc -clock -layer M5
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_design
repair_setup $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
write_clock_report $build_dir/cts_clock.rpt
write_timing_summary $build_dir/cts.rpt

write_stage cts
