# Source latency on clk, which the clock check must add to the insertion
set_clock_latency -source 80 [get_clocks clk]
