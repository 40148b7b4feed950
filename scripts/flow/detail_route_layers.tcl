# Detailed routing keeps signals on M2 to M7, after global routing was given
# an M8 with no capacity (routing_layers_engine.tcl)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
