# ------------------------------------------------------------------------------
# set_rc.tcl    Layer parasitics for estimates and drop analysis
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock wires estimated at M5
set_wire_rc -clock -layer M5

# M8 and M9 get the extraction rules' values, because the platform gives them no
# resistance and the flow's drop analysis stops without it.
set_layer_rc -layer M8 -resistance 8.4e-03 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-03 -capacitance 1.47e-01
