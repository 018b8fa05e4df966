# ------------------------------------------------------------------------------
# grt_pre.tcl    Routing layers of signal and clock nets
# ------------------------------------------------------------------------------

# Clock nets stay on M4 to M7, whose resistance per micron is close to the M5
# value that the tree step estimates with (set_rc.tcl). In rebuild-4 they
# could use M2 and M3 too, which took 53% of the routed clock wire at more
# than twice the resistance, and the long branches to the west input
# registers came out 36 ps late against the mean register arrival.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)
