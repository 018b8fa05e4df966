# ------------------------------------------------------------------------------
# grt_pre.tcl    Routing layers of signal and clock nets
# ------------------------------------------------------------------------------

# Clock nets that drive no register (the trunk and the taps) stay on M4 to
# M7, whose resistance per micron is close to the M5 value that the tree step
# estimates with (set_rc.tcl). M2 and M3 have more than twice that
# resistance. The global router keeps the leaf nets, which end on register
# pins, on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
