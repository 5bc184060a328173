# clock nets that reach no register or macro clock pin are the trunk, kept to its layers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# no capacity held back: the pins of the shadow-tag columns escape over the band's north half, which
# overflowed by 929 tracks with the stock reserve
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0
