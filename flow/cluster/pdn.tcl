source flow/common/load.tcl
source flow/cluster/settings.tcl

read_stage pins
set block [ord::get_db_block]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS

# rails, M5 and M6 straps, supply pins on M6 for the top's M7 straps
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width(M5) -pitch $strap_pitch(M5) -offset [expr {$strap_pitch(M5) / 2}] -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $strap_width(M6) -pitch $strap_pitch(M6) -offset [expr {$strap_pitch(M6) / 2}] -snap_to_grid
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories: denser M5 over their M4 supply pins
define_pdn_grid -name memories -macro -cells $macro_masters -orient {R0 MY} -halo {0.54 0.54 0.54 0.54}
add_pdn_stripe -grid memories -layer M5 -width $strap_width(M5) -pitch $macro_strap_pitch -offset [expr {$macro_strap_pitch / 2}] -snap_to_grid
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen

# every supply pin on a net, and each net in one piece
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins} { error "$open_pins supply pins are not connected" }
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage pdn
