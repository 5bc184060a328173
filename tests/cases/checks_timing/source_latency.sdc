source constraints/llc_bank.sdc

# a source latency of 300 ps on clk moves every register past the insertion limit and leaves the skew as it was
set_clock_latency -source 300 [get_clocks clk]
