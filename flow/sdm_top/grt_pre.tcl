# ------------------------------------------------------------------------------
# grt_pre.tcl    Routing layers of signal and clock nets
# ------------------------------------------------------------------------------

# Clock nets that drive no register (the trunk and the taps) stay on M4 to
# M7, whose resistance per micron is close to the M5 value that the tree step
# estimates with (set_rc.tcl). The global router keeps the leaf nets, which
# end on register pins, on the signal layers. In rebuild-4, 53% of the routed
# clock wire lay on M2 and M3 at more than twice the resistance; in rebuild-5
# the taps lie on M4 to M6 and the leaves, as before, on M2 and M3.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
