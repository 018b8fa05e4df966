# ------------------------------------------------------------------------------
# parasitics.tcl    Wire parasitics for estimates, clock on M5
# ------------------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is estimated as M5 (19 ohm/um), because it is routed on M4 and
# above. The platform's clock figure of 51 ohm/um is for thin layers.
set_wire_rc -clock -layer M5
