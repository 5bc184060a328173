set flow_dir [file dirname [file dirname [file normalize [info script]]]]

# trunk wire below M5 away from pins routed again, then the passes on router violations
source [file join $flow_dir common trunk_nets.tcl]
llc_route_trunk_again [llc_trunk_nets clk ""] $::env(MIN_CLK_ROUTING_LAYER) 3
source [file join $flow_dir common route_finish.tcl]
