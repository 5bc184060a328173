# clock nets that reach no register or macro clock pin on the clock layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# The router counts the clock pins of clock gates and partitions as register and macro clock pins,
# so the range above leaves out the nets that drive them, and those were routed on M2 to M5.
# The trunks of both clocks, clk to the partitions and its gates and pclk to the WAYMASK gates, get
# the clock layers net by net.
source [file join [file dirname [file dirname [file normalize [info script]]]] common trunk_nets.tcl]
source $::env(LLC_NET_LAYERS_TCL)
llc_net_layers [concat [llc_trunk_nets clk llc_bank] [llc_trunk_nets pclk llc_bank]] \
  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# no capacity held back: the pins of the shadow-tag columns escape over the band's north half, which
# overflowed by 929 tracks with the stock reserve
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
