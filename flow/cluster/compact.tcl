# floorplan
set start_utilization 0.61
set aspect 0.84

# macros
set macro_arrangement packed
set macro_halo 1.08
set lane_channel 6.48
set bank_channel 6.48
set bank_gap 2.16
set channel_density 50
