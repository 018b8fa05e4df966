# ------------------------------------------------------------------------------
# abstract.tcl    Block LEF, timing view or mode SDC
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner  $::env(CORNERS)
set results $::env(TOP_HANDOFF_SOURCE)
set views   $::env(TOP_HANDOFF)
file mkdir $views

read_db $results/6_final.odb
read_spef $results/6_final.spef

# ==============================================================================
# Constraints of one mode
# ==============================================================================

# A session started with SIGNOFF_MODE writes that mode's constraints alone.
# They are read on the built tree, so that the written SDC holds the port
# budgets against the mean register arrival, as sign-off times them.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
    set ::clock_tree_built 1
    source $::env(TOP_HANDOFF_SDC)
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/sdm_top_$mode.sdc
    utl::report "Wrote the $mode constraints of $results to $views"
    exit
}

# ==============================================================================
# Timing view
# ==============================================================================

# The port budgets stay on ideal clocks here, because the timing view ignores
# them, and because the timer crashes after axi_clk is removed below if they
# carry reference pins.
set ::env(SIGNOFF_MODE) func
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

# Port drivers are cleared, because write_timing_model adds the clock driver's
# delay to every arc. The constraints file is shared with sign-off, so it
# keeps its drivers.
foreach port [all_inputs] {
    sta::set_drive_cell_cmd NULL NULL $port NULL 0 0 NULL rise_fall all
}

# A timing view relates its arcs to clock ports alone, so axi_clk is removed
# and its registers are timed against clk through the divider's gate.
delete_generated_clock [get_clocks axi_clk]

write_timing_model -library_name sdm_top_$corner $views/sdm_top_$corner.lib

# ==============================================================================
# Layout view
# ==============================================================================

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/sdm_top.lef
}
utl::report "Wrote the $corner view of $results to $views"
