# Source latency on clk and pclk, which the clock check must add to the insertion
set_clock_latency -source 80 [get_clocks clk]
set_clock_latency -source 80 [get_clocks pclk]
