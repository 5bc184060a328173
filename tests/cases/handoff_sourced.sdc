create_clock -name clk -period 1250 [get_ports clk]
set_load 4 [all_outputs]

source [file join $::env(LLC_DERATE_DIR) func_slow.tcl]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 750 [all_inputs]
set_input_delay {*}$outside -min 0 [all_inputs]
set_output_delay {*}$outside -max 750 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
