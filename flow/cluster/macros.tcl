source flow/common/load.tcl
source flow/cluster/settings.tcl

read_stage floorplan
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [to_microns [$core xMin]]
set core_bottom [to_microns [$core yMin]]
set core_right [to_microns [$core xMax]]
set core_top [to_microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]

proc macros_of {master} {
    set names {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master} { lappend names [$inst getName] }
    }
    if {![llength $names]} { error "no instance of $master" }
    return [lmap name [lsort -dictionary $names] { $::block findInst $name }]
}

proc size_of {inst} {
    set master [$inst getMaster]
    return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

# Place one face-to-face pair from its left edge: the left macro is mirrored so
# that both pin edges (M4, left edge in R0) face the shared channel.
proc place_pair {left right x y channel} {
    place_macro -macro_name [$left getName] -location [list $x $y] -orientation MY -exact
    if {$right ne ""} {
        place_macro -macro_name [$right getName] -location [list [right_of $left $x $channel] $y] -orientation R0 -exact
    }
}

proc right_of {left x channel} {
    lassign [size_of $left] width
    return [expr {$x + [snap_up [expr {$width + $channel}] $::grid_x] + $::r0_pin_shift}]
}

proc pair_width {width channel count} {
    set step [snap_up [expr {$width + $channel}] $::grid_x]
    return [expr {$count > 1 ? $step + $width : $width}]
}

# lane memories in a north and a south row, banks by the port edge
set lanes [macros_of fakeregfile_128x64]
lassign [size_of [lindex $lanes 0]] lane_width lane_height
set north_count [expr {([llength $lanes] + 1) / 2}]
set rows [list \
    [lrange $lanes 0 $north_count-1] [snap_down [expr {$core_top - $lane_height}] $grid_y] \
    [lrange $lanes $north_count end] [snap_up $core_bottom $grid_y]]
set banks [macros_of fakeregfile_64x64]
lassign [size_of [lindex $banks 0]] bank_width bank_height
set lane_channels {}
set bank_channels {}

if {$macro_arrangement eq "bands"} {
    # lane memories, one row along each of the north and south edges, pairs
    # centred in equal shares of the width
    foreach {row y} $rows {
        set pairs [expr {([llength $row] + 1) / 2}]
        for {set pair 0} {$pair < $pairs} {incr pair} {
            lassign [lrange $row [expr {2 * $pair}] [expr {2 * $pair + 1}]] left right
            set width [pair_width $lane_width $lane_channel [expr {$right eq "" ? 1 : 2}]]
            set centre [expr {$core_left + ($pair + 0.5) * $core_width / $pairs}]
            set x [snap [expr {$centre - $width / 2}] $grid_x]
            place_pair $left $right $x $y $lane_channel
            if {$right ne ""} {
                lappend lane_channels [list [expr {$x + $lane_width}] $y [right_of $left $x $lane_channel] [expr {$y + $lane_height}]]
            }
        }
    }

    # node banks in the middle band, two pairs side by side ending short of the port edge
    set band_width [expr {2 * [pair_width $bank_width $bank_channel 2] + $bank_gap}]
    set x [snap_down [expr {$core_right - $bank_port_margin - $band_width}] $grid_x]
    set y [snap [expr {($core_bottom + $core_top - $bank_height) / 2}] $grid_y]
    foreach {left right} $banks {
        place_pair $left $right $x $y $bank_channel
        lappend bank_channels [list [expr {$x + $bank_width}] $y [right_of $left $x $bank_channel] [expr {$y + $bank_height}]]
        set x [expr {$x + [snap_up [expr {[pair_width $bank_width $bank_channel 2] + $bank_gap}] $grid_x]}]
    }
} elseif {$macro_arrangement eq "packed"} {
    # lane memories packed from the west edge, pairs face to face and back to
    # back, and an odd one last with its pins to the east
    foreach {row y} $rows {
        set x [snap_up $core_left $grid_x]
        set pairs [expr {([llength $row] + 1) / 2}]
        for {set pair 0} {$pair < $pairs} {incr pair} {
            lassign [lrange $row [expr {2 * $pair}] [expr {2 * $pair + 1}]] left right
            place_pair $left $right $x $y $lane_channel
            if {$right eq ""} break
            set right_x [right_of $left $x $lane_channel]
            lappend lane_channels [list [expr {$x + $lane_width}] $y $right_x [expr {$y + $lane_height}]]
            set x [snap_up [expr {$right_x - $r0_pin_shift + $lane_width + $macro_space}] $grid_x]
        }
    }

    # node banks, two pairs stacked at the middle of the port side
    set x [snap_down [expr {$core_right - $bank_port_margin - [pair_width $bank_width $bank_channel 2]}] $grid_x]
    set y [snap [expr {($core_bottom + $core_top - 2 * $bank_height - $bank_gap) / 2}] $grid_y]
    foreach {left right} $banks {
        place_pair $left $right $x $y $bank_channel
        lappend bank_channels [list [expr {$x + $bank_width}] $y [right_of $left $x $bank_channel] [expr {$y + $bank_height}]]
        set y [snap_up [expr {$y + $bank_height + $bank_gap}] $grid_y]
    }
} else {
    error "unknown macro arrangement $macro_arrangement"
}

foreach inst [concat $lanes $banks] {
    $inst setPlacementStatus FIRM
}

# legality: inside the core, on the grid, R0 or MY, apart from each other
set boxes {}
foreach inst [concat $lanes $banks] {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} { error "$name is $orient; only R0 and MY keep the supply pins on M4" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "$name lies outside the core"
    }
    set x [to_microns [$box xMin]]
    set y [to_microns [$box yMin]]
    if {$orient eq "R0"} { set x [expr {$x - $r0_pin_shift}] }
    if {abs($x - [snap $x $grid_x]) > 1e-6 || abs($y - [snap $y $grid_y]) > 1e-6} {
        error "$name at $x $y is off the macro grid"
    }
    set margin [to_dbu [expr {$macro_space / 2}]]
    lappend boxes [list $name [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
}
for {set i 0} {$i < [llength $boxes]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        lassign [lindex $boxes $i] name_a ax0 ay0 ax1 ay1
        lassign [lindex $boxes $j] name_b bx0 by0 bx1 by1
        if {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            error "$name_a and $name_b are closer than $macro_space um"
        }
    }
}

# no M5 track inside a pin column, or the router climbs to M5 at every pin
set m5_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]] getGridX]
set tracked {}
foreach inst [concat $lanes $banks] {
    set column [[$inst findITerm [lindex $macro_clock_pins 0]] getBBox]
    foreach x $m5_tracks {
        if {$x > [$column xMin] && $x < [$column xMax]} {
            lappend tracked "[$inst getName] ([$inst getOrient]) at [to_microns $x]"
            break
        }
    }
}
if {[llength $tracked]} { error "M5 tracks run inside the pin columns of [join $tracked {, }]" }

tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pin channels get a partial blockage: the pins of two macros leave through
# them, and cells packed there would leave no tracks for those wires. The
# blockage stops short of the end caps, which may not lie under one.
set cap_width [to_microns [[[ord::get_db] findMaster $tap_cell] getWidth]]
set inset [expr {$macro_halo + 2 * $cap_width}]
foreach box [concat $lane_channels $bank_channels] {
    lassign $box x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] $y1] -max_density $channel_density
}

set report [open $build_dir/macros.rpt w]
foreach inst [concat $lanes $banks] {
    set box [$inst getBBox]
    puts $report [format "%-40s %-20s %-3s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
        [to_microns [$box xMin]] [to_microns [$box yMin]]]
}
close $report

write_stage macros
