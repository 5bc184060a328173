# clock nets that reach no register or macro clock pin on the clock layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The router counts the clock pin of a clock gate as a register clock pin, so the range above leaves
# out every net that drives a gate, and those were routed on M2 to M4 between neighbouring gates.
# The whole trunk gets the clock layers net by net.
source [file join [file dirname [file dirname [file normalize [info script]]]] common trunk_nets.tcl]
source $::env(LLC_NET_LAYERS_TCL)
llc_net_layers [llc_trunk_nets clk ""] $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# no capacity held back: the pins under the tag macros escape only along the die edge and
# over the macros into the tag column, which overflowed with 5% of each layer held back
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
