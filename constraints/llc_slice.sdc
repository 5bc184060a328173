set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}
set derate_dir build/flow_bank/derates
if {[info exists ::env(LLC_DERATE_DIR)]} {
    set derate_dir $::env(LLC_DERATE_DIR)
}
set shift [expr {$mode in {shift shift_aged}}]

# clk
set clk_period 1250
if {$shift} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# pclk
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# clk and pclk crossings
# the toggle handshakes and their two-stage synchronizers carry every crossing, so each path is bounded
# by one clk period without clock latency, and hold is not checked across the asynchronous boundary
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# test control
# the layout flow sets SCAN_EN_FREE so that shift paths keep their hold repair
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    if {$shift} {
        # shift modes hold the scan multiplexers and clock-gate test enables on, and the reset synchronizers transparent
        set_case_analysis 1 [get_ports scan_en]
        set_case_analysis 1 [get_ports scan_mode]
    } else {
        # functional modes hold the scan multiplexers and clock-gate test enables off, and the reset synchronizers in use
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports scan_mode]
    }
}

# slew limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks {clk pclk}]

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# derates
source [file join $derate_dir ${mode}_${role}.tcl]

source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_pclk [at_mean_arrival pclk]

# mesh stop, west edge
set mesh_inputs [get_ports -quiet mesh_* -filter "direction == input"]
set mesh_outputs [get_ports -quiet mesh_* -filter "direction == output"]
set_input_delay {*}$at_clk -max 500 $mesh_inputs
set_input_delay {*}$at_clk -min 0 $mesh_inputs
set_output_delay {*}$at_clk -max 500 $mesh_outputs
set_output_delay {*}$at_clk -min 0 $mesh_outputs

# memory-side agent, east edge
set mem_inputs [get_ports -quiet mem_* -filter "direction == input"]
set mem_outputs [get_ports -quiet mem_* -filter "direction == output"]
set_input_delay {*}$at_clk -max 550 $mem_inputs
set_input_delay {*}$at_clk -min 0 $mem_inputs
set_output_delay {*}$at_clk -max 550 $mem_outputs
set_output_delay {*}$at_clk -min 0 $mem_outputs

# apb, north edge
set apb_inputs [get_ports -quiet apb_* -filter "direction == input"]
set apb_outputs [get_ports -quiet apb_* -filter "direction == output"]
set_input_delay {*}$at_pclk -max 4000 $apb_inputs
set_input_delay {*}$at_pclk -min 0 $apb_inputs
set_output_delay {*}$at_pclk -max 4000 $apb_outputs
set_output_delay {*}$at_pclk -min 0 $apb_outputs

# scan ports, timed in every mode against the shift clock edge
# the last scan port carries the one chain of pclk flops, and is timed against pclk
set scan_budget [expr {0.2 * $clk_period}]
set pclk_chain [expr {[llength [get_ports -quiet scan_in*]] - 1}]
set scan_inputs [list scan_en]
set scan_outputs {}
for {set bit 0} {$bit < $pclk_chain} {incr bit} {
    lappend scan_inputs "scan_in\[$bit\]"
    lappend scan_outputs "scan_out\[$bit\]"
}
set_input_delay {*}$at_clk -max $scan_budget [get_ports $scan_inputs]
set_input_delay {*}$at_clk -min 0 [get_ports $scan_inputs]
set_output_delay {*}$at_clk -max $scan_budget [get_ports $scan_outputs]
set_output_delay {*}$at_clk -min 0 [get_ports $scan_outputs]
set_input_delay {*}$at_pclk -max $scan_budget [get_ports "scan_in\[$pclk_chain\]"]
set_input_delay {*}$at_pclk -min 0 [get_ports "scan_in\[$pclk_chain\]"]
set_output_delay {*}$at_pclk -max $scan_budget [get_ports "scan_out\[$pclk_chain\]"]
set_output_delay {*}$at_pclk -min 0 [get_ports "scan_out\[$pclk_chain\]"]

# in the functional modes scan_en holds every scan multiplexer and clock-gate test enable at 0, so a scan
# input never reaches a register's data or a port's value; setup from and to the scan ports is false there,
# and hold stays checked (the scan trace proves that every scan flop and gate takes scan_en)
if {!$shift} {
    set_false_path -setup -from [get_ports -quiet scan_in*]
    set_false_path -setup -to [get_ports -quiet scan_out*]
}

# resets
# In the functional modes rst_n and presetn reach only the first stage of their synchronizers, one in each
# clock domain, which samples them like any asynchronous input. They are bounded by one period of their own
# clock without latency, and hold is not checked. In the shift modes scan_mode passes them round the
# synchronizers to the registers' synchronous resets, and the bound is the shift clock's period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]
