# Engine routing layers for global routing
#
# Signals route on M2 to M7. Global routing is given M8 as well, with no
# capacity on it, because with M7 as its top layer it treats M7 over a
# partition, whose view covers M6, as blocked: in an engine trial the partial
# results of slices 0 and 3 went round through the spine instead of over
# slices 1 and 2 (run engine_trial_2). Detailed routing gets M7 back as its
# top layer (detail_route_layers.tcl).
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.25
set_global_routing_layer_adjustment M8 1.0

# The repair after global routing legalizes its new buffers with the
# placer's default reach of 100 rows, and repeaters that it drops over a
# partition need more to reach a channel (DPL-0036 on 54 buffers in run
# engine_route_2). Give that legalization the level's own reach, which the
# stage reads as KVA_DETAIL_PLACEMENT_ARGS, because it erases the flow's
# variables of other stages.
if { [info commands kva_detailed_placement_stock] == "" } {
  rename detailed_placement kva_detailed_placement_stock
  proc detailed_placement { args } {
    kva_detailed_placement_stock {*}[env_var_or_empty KVA_DETAIL_PLACEMENT_ARGS] {*}$args
  }
}
