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

# pins
set west_pin_reach 12.0
set south_pin_layers {M5 M7}
set west_pin_layers {M4 M6}
set clock_pin_span 5.0

# power
set strap_m7_width 0.544
set strap_m7_pitch 10.8
set strap_m8_width 1.6
set strap_m8_pitch 21.6
set strap_m9_width 1.6
set strap_m9_pitch 21.6

# placement
set place_density 0.60
set port_depth 12.0

# routing
set top_signal_layer M7

# scan
set top_chains 4
set cluster_chains 4
set synchronizer_flop DFFASRHQN*
set synchronizer_flops 6
set scan_band 5.4
