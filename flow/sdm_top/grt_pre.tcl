# ------------------------------------------------------------------------------
# grt_pre.tcl    Routing layers of signal and clock nets
# ------------------------------------------------------------------------------

# Clock nets that drive no register (the trunk and the taps) stay on M4 and
# above, close to the M5 resistance that the tree step estimates with, because
# M2 and M3 have more than twice that. The global router keeps leaf nets on the
# signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
