# ------------------------------------------------------------------------------
# sdm_tile.sdc    Tile constraints, functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name clk -period 889 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ==============================================================================
# Drivers and loads
# ==============================================================================

# The timing views are written without drivers, because write_timing_model
# would add the clock driver's delay to every arc of the tile.
if {![info exists ::sdm_tile_timing_view] || !$::sdm_tile_timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

set_load 10 [get_ports {out_valid out_llr[*]}]
set_load 5  [get_ports {scan_out[*]}]

# ==============================================================================
# Port budgets against the mean register clock arrival
# ==============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Feed from the lane register
set feed_ports [get_ports {in_valid in_label[*] in_neighbors[*] in_residual[*]}]
set_input_delay {*}$outside -max 220 $feed_ports
set_input_delay {*}$outside -min 0   $feed_ports

# Block-wide reset and scales
set static_ports [get_ports {rst scale[*]}]
set_input_delay {*}$outside -max 445 $static_ports
set_input_delay {*}$outside -min 0   $static_ports

# Scan enable and chain inputs
set test_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 550 $test_inputs
set_input_delay {*}$outside -min 0   $test_inputs

# LLRs to the merge register
set result_ports [get_ports {out_valid out_llr[*]}]
set_output_delay {*}$outside -max 200 $result_ports
set_output_delay {*}$outside -min 0   $result_ports

# Chain outputs to test ports
set test_outputs [get_ports {scan_out[*]}]
set_output_delay {*}$outside -max 550 $test_outputs
set_output_delay {*}$outside -min 0   $test_outputs
