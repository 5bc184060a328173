source constraints/llc_bank.sdc

# a setup uncertainty of a whole clk period, which no register pair in the bank can meet
set_clock_uncertainty -setup 1250 [get_clocks clk]
