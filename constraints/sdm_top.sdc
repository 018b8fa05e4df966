# ------------------------------------------------------------------------------
# sdm_top.sdc    Block constraints, functional mode
# ------------------------------------------------------------------------------

# ==============================================================================
# Clocks
# ==============================================================================

create_clock -name clk -period 889 [get_ports clk]

# axi_clk is generated on the output of the divider's clock gate, never on the
# toggle register that drives its enable. The gate passes one clk pulse in two,
# so the clock rises on clk edge 1, falls on edge 2 and rises again on edge 5.
set axi_gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
    [get_pins -of_objects $axi_gate -filter "direction == output"]

# The flow deletes axi_clk once the tree is built and times the AXI registers on
# clk through the gate, because with both corners in one session the timer gives
# axi_clk the slow corner's source latency at the fast corner too. The flow's
# clock-tree hook adds the two-cycle paths between them and at their ports.
set axi_on_clk [info exists ::sdm_top_flow_clk_only]
if {$axi_on_clk} {
    set axi_registers [all_registers -clock axi_clk]
    delete_generated_clock [get_clocks axi_clk]
}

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
if {$axi_on_clk} {
    set axi_outside $clk_outside
} else {
    set axi_outside [at_mean_arrival axi_clk]
}

# Symbols from carrier recovery
set symbol_ports [get_ports {sym_valid sym_data[*]}]
set_input_delay {*}$clk_outside -max 360 $symbol_ports
set_input_delay {*}$clk_outside -min 0   $symbol_ports

# LLRs to the FEC decoder
set llr_ports [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$clk_outside -max 420 $llr_ports
set_output_delay {*}$clk_outside -min 0   $llr_ports

# AXI4-Lite, half period each way
set axi_inputs  [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay  {*}$axi_outside -max 889 $axi_inputs
set_input_delay  {*}$axi_outside -min 0   $axi_inputs
set_output_delay {*}$axi_outside -max 889 $axi_outputs
set_output_delay {*}$axi_outside -min 0   $axi_outputs

# Divider phase and reset status
set status_ports [get_ports {axi_phase axi_in_reset}]
set_output_delay {*}$clk_outside -max 445 $status_ports
set_output_delay {*}$clk_outside -min 0   $status_ports

# Both resets are asynchronous and pass a two-stage synchronizer, so their paths
# keep a bound of one compute period instead of a clock check. Their delays
# count from the clock edge, not the mean register arrival, so that the bound
# holds from the pin.
set_input_delay -clock clk     0 [get_ports rst_n]
set_input_delay -clock [expr {$axi_on_clk ? "clk" : "axi_clk"}] 0 [get_ports axi_rst_n]
set_max_delay -ignore_clock_latency 889 -from [get_ports {rst_n axi_rst_n}]
# The resets have no hold check, because a synchronizer takes any arrival.
set_false_path -hold -from [get_ports {rst_n axi_rst_n}]

# Sign-off holds the test controls at their functional values, because scan_en
# also drives the test enable of every clock gate and tile, whose clock pins
# come early in the tree, while its budget counts from the mean register
# arrival. The flow leaves both free, so that shift paths get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    # Functional operation keeps the divider's gate out of test mode.
    set_case_analysis 0 [get_ports test_mode]
    # Functional operation keeps scan and the clock gates' test inputs off.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # The flow skips setup repair of both test controls, because every mode that
    # sign-off times holds them by case analysis. Their hold checks stay for the
    # shift paths' repair.
    set_false_path -setup -from [get_ports {scan_en test_mode}]
}

# Test ports
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay  {*}$clk_outside -max 445 $test_inputs
set_input_delay  {*}$clk_outside -min 0   $test_inputs
set_output_delay {*}$clk_outside -max 445 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0   [get_ports {scan_out[*]}]
