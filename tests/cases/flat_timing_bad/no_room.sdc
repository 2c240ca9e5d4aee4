# uncertainty that no path can meet, for setup or for hold
set_clock_uncertainty -setup 700 [get_clocks core_clk]
set_clock_uncertainty -hold 300 [get_clocks core_clk]
