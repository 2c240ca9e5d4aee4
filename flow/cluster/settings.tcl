# floorplan
set start_utilization 0.53
set aspect 1.2
set core_margin 1.08
set grid_x 0.432
set grid_y 0.048
set signal_layers M2-M6
set clock_layers M4-M6

# macros
set macro_arrangement bands
set macro_halo 2.16
set macro_space 1.08
set lane_channel 8.64
set bank_channel 6.48
set bank_gap 4.32
set bank_port_margin 12.96
set channel_density 40

# On the 0.432 um grid an M5 track runs down the middle of the 24 nm pin
# column of a memory in R0, and the router then climbs to M5 at every pin.
# Those memories move 0.024 um east, which puts the column midway between two
# tracks, so the pins are reached along M4 as on the mirrored memories.
set r0_pin_shift 0.024

# pins
set pin_layers {M4 M6}
set middle_span 40.0

# power grid
set rail_width 0.018
set strap_width(M5) 0.12
# Rows stop 2.16 um short of each memory, so those in a pin channel are
# only 4.6 um long. At a 5.4 um pitch each had a single stack of each net,
# up to 4.7 um of 18 nm rail from the memory clock buffer at its end.
set strap_pitch(M5) 2.7
set strap_width(M6) 0.288
set strap_pitch(M6) 5.4
set macro_strap_pitch 2.16

# placement and scan
set place_density 0.62
set scan_chains 4
set scan_band 5.4

# detailed placement
set setup_margin 0

# clock tree
# LVT buffers take about a third off each stage of the tree at SS, which the
# clock budget inside the cluster needs (about 185 ps with RVT buffers).
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 30
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set macro_clock_pins {rclk wclk}

# repair after the tree, at the slow and the fast corner
set cts_setup_margin 20
set hold_margin 12

# routing
set route_top_layer M6
set route_setup_margin 10
set route_slack_floor -50
set rc_rules $platform_dir/rcx_patterns.rules

# routed repair, against extracted wires
set eco_setup_margin 0
set eco_hold_margin 8

# fill: each flavour needs its own fillers beside its implant
set cluster_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# a derivative's own values replace those above
if {[info exists ::env(VARIANT_SETTINGS)]} {
    source $::env(VARIANT_SETTINGS)
}
