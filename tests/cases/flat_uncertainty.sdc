set_clock_uncertainty -setup 1030 [get_clocks core_clk]
