# ------------------------------------------------------------------------------
# sdm_tile_shift.sdc    Tile constraints, scan shift mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clock
# ==============================================================================

create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# ==============================================================================
# Mode
# ==============================================================================

# Shift holds scan enable high, which also opens every clock gate.
set_case_analysis 1 [get_ports scan_en]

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

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [get_ports {out_valid out_llr[*]}]
set_load 5  [get_ports {scan_out[*]}]

# ==============================================================================
# Port budgets against the mean register clock arrival
# ==============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Functional and chain inputs
set inputs [get_ports {rst in_valid in_label[*] in_neighbors[*] in_residual[*] scale[*] scan_in[*]}]
set_input_delay {*}$outside -max 3000 $inputs
set_input_delay {*}$outside -min 0    $inputs

# Functional and chain outputs
set outputs [get_ports {out_valid out_llr[*] scan_out[*]}]
set_output_delay {*}$outside -max 3000 $outputs
set_output_delay {*}$outside -min 0    $outputs
