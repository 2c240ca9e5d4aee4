source flow/common/load.tcl
source flow/cluster/settings.tcl

read_stage macros
set block [ord::get_db_block]
set die [$block getDieArea]
set die_right [to_microns [$die xMax]]
set middle [expr {[to_microns [$die yMax]] / 2}]

set broadcast {}
set others {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND}} continue
    if {$name eq "core_clk"} continue
    if {[string match bc_* $name]} { lappend broadcast $name } else { lappend others $name }
}

# clock at the middle of the spine edge, broadcast around it
place_pin -pin_name core_clk -layer M6 -location [list $die_right $middle] -force_to_die_boundary
set low [expr {$middle - $middle_span / 2}]
set high [expr {$middle + $middle_span / 2}]
set_io_pin_constraint -pin_names $broadcast -region right:$low-$high
set_io_pin_constraint -pin_names $others -region right:*
place_pins -hor_layers $pin_layers -ver_layers M5

# every port must sit on the east edge
set misplaced 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    if {[$box xMax] != [$die xMax]} {
        puts "misplaced pin [$term getName]"
        incr misplaced
    }
}
if {$misplaced} { error "$misplaced pins are off the spine edge" }

write_stage pins
