# ------------------------------------------------------------------------------
# sdm_top_reset.sdc    Compute reset held, axi_clk at the clk rate
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] sdm_top.sdc]

# ==============================================================================
# Clocks
# ==============================================================================

# axi_clk is defined again at the clk rate, because rst is part of the divider's
# gate enable and the gate passes every clk pulse while it is high. Under the
# same name it keeps its uncertainty and the functional AXI port budgets.
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by 1 \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

# ==============================================================================
# Compute reset
# ==============================================================================

# rst is held high from the second clk edge of a compute reset on. The edge
# at which it rises is timed with this case analysis removed.
set reset_driver [get_pins -of_objects [get_nets rst] -filter "direction == output"]
set_case_analysis 1 $reset_driver
