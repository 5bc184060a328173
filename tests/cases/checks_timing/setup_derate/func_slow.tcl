# cell delays 60% late, so that setup fails in the bank
set_timing_derate -early -cell_delay 0.950
set_timing_derate -late -cell_delay 1.600
set_timing_derate -early -net_delay 0.950
set_timing_derate -late -net_delay 1.050
