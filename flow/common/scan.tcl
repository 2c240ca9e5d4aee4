proc net_of_port {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    if {$term eq "NULL"} { error "no port $name" }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

proc net_of_pin {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set block [ord::get_db_block]
        set net [odb::dbNet_create $block [$block makeNewNetName]]
        $iterm connect $net
    }
    return $net
}

# Replace each flop by its scan twin: same name, same D, CLK and QN nets, SE on
# scan_en. The twins have more pins, so the instance is made anew.
proc swap_scan_flops {twins scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $twins $master]} continue
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} { dict set nets [[$iterm getMTerm] getName] [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $master]] $name]
        dict for {pin net} $nets { [$twin findITerm $pin] connect $net }
        [$twin findITerm SE] connect $scan_enable
        incr swapped
    }
    return $swapped
}

proc scan_flops {} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst findITerm SI] ne "NULL"} { lappend flops $inst }
    }
    return $flops
}

# Order the flops along a serpentine of horizontal bands, so that each link is
# short, then cut the order into chains that differ by one flop at most. The
# scan flops have QN alone, so every link inverts the shifted data.
proc stitch_chains {chains band} {
    set block [ord::get_db_block]
    set band_dbu [to_dbu $band]
    set keyed {}
    foreach inst [scan_flops] {
        lassign [$inst getLocation] x y
        set row [expr {$y / $band_dbu}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along [$inst getName] $inst]
    }
    set ordered [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]
    set count [llength $ordered]
    if {$count < $chains} { error "only $count scan flops for $chains chains" }
    set lengths {}
    set start 0
    set ::scan_link_dbu 0
    for {set chain 0} {$chain < $chains} {incr chain} {
        set size [expr {$count / $chains + ($chain < $count % $chains)}]
        set previous [net_of_port "scan_in\[$chain\]"]
        set last ""
        foreach entry [lrange $ordered $start [expr {$start + $size - 1}]] {
            set inst [lindex $entry 3]
            [$inst findITerm SI] connect $previous
            set previous [net_of_pin $inst QN]
            if {$last ne ""} {
                lassign [$last getLocation] x0 y0
                lassign [$inst getLocation] x1 y1
                set ::scan_link_dbu [expr {$::scan_link_dbu + abs($x1 - $x0) + abs($y1 - $y0)}]
            }
            set last $inst
        }
        set out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$out getNet]
        $out disconnect
        $out connect $previous
        if {$tied ne "NULL"} { remove_if_dangling $tied }
        lappend lengths $size
        incr start $size
    }
    return $lengths
}

# a net left with only its driver (the tie of an unstitched scan output) goes, driver and all
proc remove_if_dangling {net} {
    if {[llength [$net getBTerms]]} return
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend drivers [$iterm getInst] } else { incr loads }
    }
    if {$loads} return
    foreach driver $drivers {
        set others 0
        foreach iterm [$driver getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { incr others }
        }
        if {!$others} { odb::dbInst_destroy $driver }
    }
    odb::dbNet_destroy $net
}
