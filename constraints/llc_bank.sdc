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

# clk
set clk_period 1250
if {$mode in {shift shift_aged}} {
    set clk_period 10000
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan enable
# the layout flow sets SCAN_EN_FREE so that shift paths keep their hold repair
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
    if {$mode in {shift shift_aged}} {
        # shift modes hold the scan multiplexers and clock-gate test enables on
        set_case_analysis 1 [get_ports scan_en]
    } else {
        # functional modes hold the scan multiplexers and clock-gate test enables off
        set_case_analysis 0 [get_ports scan_en]
    }
}

# slew limits
set_max_transition 100 [current_design]
set_max_transition -clock_path 60 [get_clocks clk]

# port electrical
set data_inputs [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports clk]
set_load 4 [all_outputs]

# derates
source [file join $derate_dir ${mode}_${role}.tcl]

# band interface, 60% of the period to the top on each side
set port_budget [expr {0.6 * $clk_period}]
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max $port_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max $port_budget [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# the bank gate's clock arrives at the clock pin, a tree's latency ahead of the registers, and its enable
# takes these valids straight from the ports, so the top gets 40% of the period on them; scan_en, free in
# the layout flow only, reaches the gate's test enable the same way
set gate_inputs [get_ports {req_valid fill_valid inject_tag inject_data}]
if {[info exists ::env(SCAN_EN_FREE)] && $::env(SCAN_EN_FREE)} {
    lappend gate_inputs [get_ports scan_en]
}
set_input_delay {*}$outside -max [expr {0.4 * $clk_period}] $gate_inputs
