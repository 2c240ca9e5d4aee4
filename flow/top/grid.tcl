add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width $strap_m7_width -pitch $strap_m7_pitch -offset $strap_m7_offset
add_pdn_stripe -grid top -layer M8 -width $strap_m8_width -pitch $strap_m8_pitch -offset 4.0
add_pdn_stripe -grid top -layer M9 -width $strap_m9_width -pitch $strap_m9_pitch -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# the default M6 to M7 cut pitch breaks V6 spacing
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# the default via arrays between M8 and M9 break the cut spacing rule
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Clusters, joined from the M7 straps to their M6 supply pins. The halo ends
# the top's M6 straps clear of the cluster pins on the spine edge, where a strap
# end next to a pin left end-of-line faults that the router could not clear.
define_pdn_grid -name cluster_grid -macro -cells $cluster_master -voltage_domains CORE -halo $cluster_grid_halo

# The drop analysis feeds each cluster at the middle of its M6 supply pins, so
# a VDD and a VSS M7 strap straddle that middle, and an M8 strap runs over
# every M6 pin to take the current up without a run along M7.
add_pdn_stripe -grid cluster_grid -layer M7 -width $cluster_m7_width -spacing $cluster_m7_spacing \
  -pitch $strap_m7_pitch -offset $cluster_m7_offset
add_pdn_stripe -grid cluster_grid -layer M8 -width $strap_m8_width -spacing $cluster_m8_spacing \
  -pitch $cluster_pin_pitch -offset $cluster_m8_offset -starts_with POWER
add_pdn_connect -grid cluster_grid -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid cluster_grid -layers {M7 M8}
add_pdn_connect -grid cluster_grid -layers {M8 M9} -cut_pitch 0.114

# store SRAMs, M5 straps over their M4 supply pins
define_pdn_grid -name store_grid -macro -cells $store_master -voltage_domains CORE
add_pdn_connect -grid store_grid -layers {M4 M5}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS
