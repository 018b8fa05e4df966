# ------------------------------------------------------------------------------
# sdm_top_shift.sdc    Block constraints, scan shift mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Mode
# ==============================================================================

# Scan shift holds the divider's gate open and selects every scan input.
set_case_analysis 1 [get_ports test_mode]
# Scan enable is held for the whole shift, so only chain paths are timed.
set_case_analysis 1 [get_ports scan_en]

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk -period 10000 [get_ports clk]

# With the gate forced open, axi_clk is a copy of clk. It is created on the
# gate output because a gate whose test enable is held passes no edge in the
# timer, which would leave the AXI registers unclocked.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
create_generated_clock -name axi_clk -source [get_ports clk] -combinational \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# On-chip variation
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The table macros take twice the derate, because they have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 5  [all_outputs]
set_load 10 [get_ports {llr_valid llr_data[*]}]

# ==============================================================================
# Port budgets against the mean register clock arrival
# ==============================================================================

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# AXI4-Lite on axi_clk
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$axi_outside -max 3000 $axi_inputs
set_input_delay  {*}$axi_outside -min 0    $axi_inputs
set_output_delay {*}$axi_outside -max 3000 $axi_outputs
set_output_delay {*}$axi_outside -min 0    $axi_outputs
set_input_delay  {*}$axi_outside -max 3000 [get_ports axi_rst_n]
set_input_delay  {*}$axi_outside -min 0    [get_ports axi_rst_n]

# Every other port on clk
set clk_inputs [get_ports {sym_valid sym_data[*] rst_n test_mode scan_en scan_in[*]}]
set clk_outputs [get_ports {llr_valid llr_data[*] axi_phase axi_in_reset scan_out[*]}]
set_input_delay  {*}$clk_outside -max 3000 $clk_inputs
set_input_delay  {*}$clk_outside -min 0    $clk_inputs
set_output_delay {*}$clk_outside -max 3000 $clk_outputs
set_output_delay {*}$clk_outside -min 0    $clk_outputs
