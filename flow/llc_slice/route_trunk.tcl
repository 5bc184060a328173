set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# trunk wire below M6 away from pins routed again, then the passes on router violations
source [file join $flow_dir common trunk_nets.tcl]
llc_route_trunk_again [concat [llc_trunk_nets clk llc_bank] [llc_trunk_nets pclk llc_bank]] $::env(MIN_CLK_ROUTING_LAYER) 3
source [file join $flow_dir common route_finish.tcl]
