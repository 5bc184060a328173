source constraints/llc_bank.sdc

# a hold uncertainty that no register pair in the bank can meet
set_clock_uncertainty -hold 400 [get_clocks clk]
