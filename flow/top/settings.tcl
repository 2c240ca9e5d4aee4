# outline
set south_channel 6.0
set west_band 24.0
set spine 113.0
set east_channel 10.0
set side_margin 6.5
set north_margin 10.0
set core_margin 1.08

# macros
set cluster_master score_cluster
set store_master fakeram7_2048x39
set macro_halo 2.16
set store_side_gap 4.0
set store_pair_channel 8.0
set store_pair_gap 4.32
# store orientations in the order of the stores' names, two to a pair
set store_orient {MY R0 MY R0}

# pins
set west_pin_reach 12.0
set register_pins_in_band 0
set south_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set clock_pin_span 5.0

# power
set strap_m7_width 0.544
set strap_m7_pitch 2.7
set strap_m7_offset 2.0
set strap_m8_width 1.6
set strap_m8_pitch 5.4
set strap_m9_width 1.6
set strap_m9_pitch 5.4
set cluster_grid_halo 1.5
set cluster_pin_pitch 5.504
set cluster_m7_width 0.544
set cluster_m7_spacing 0.256
set cluster_m7_offset 0.572
set cluster_m8_spacing 1.152
set cluster_m8_offset 1.04

# placement
set place_density 0.60
set port_depth 12.0
set port_buffer BUFx4_ASAP7_75t_R

# routing
set top_signal_layer M7

# scan
set top_chains 4
set cluster_chains 4
set synchronizer_flop DFFASRHQN*
set synchronizer_flops 12
set scan_band 5.4

# clock trunk and taps, lengths in um
set clock_trunk_layers M6-M7
set trunk_width 0.16
set trunk_spacing 0.144
set trunk_buffer BUFx16f_ASAP7_75t_L
set tap_buffer BUFx12f_ASAP7_75t_L
set cluster_tap_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set trunk_east_y 2.2
set trunk_stride 150.0
set west_clock_from_trunk 0

# group leads on the clusters' registers, in ps
# Each pair of groups that exchanges data stays within the skew limit with
# the derates on both sides, so the leads step down from the register port's
# outputs to the cluster ports' registers.
set core_lead 60.0
set feed_lead 95.0
set spine_lead 45.0
set neighbour_depth 24
set cluster_port_registers {g_port*u_cluster_port*}
# Only the register port, due 420 ps after the port edge, has its output
# registers clocked early. The score and ready outputs have 470 to 570 ps,
# which the input registers' clock leaves them.
set early_outputs {reg_ack reg_rdata*}
set port_in_lead 95.0
set port_out_lead 135.0
set cluster_branch_lag 30.0
set pad_buffer BUFx2_ASAP7_75t_L
set pad_delay 20.0
set max_pads 24
set clock_max_skew 30
set clock_wire_layer M5
set clock_upsized_trees {}
set store_pair_buffer {}

# repair after the tree, at the slow and the fast corner
set cts_setup_margin 30
set cts_slew_margin 15
set hold_margin 20
set route_setup_margin 20
set route_iterations 30

# routed repair, against extracted wires; empty for none
set eco_setup_margin {}

# fill, with LVT fillers beside the LVT cells
set top_fill_cells {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}

# a derivative's own values replace those above
if {[info exists ::env(VARIANT_SETTINGS)]} {
    source $::env(VARIANT_SETTINGS)
}
