# ------------------------------------------------------------------------------
# abstract.tcl    Block LEF or mode SDC
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(TOP_HANDOFF_SOURCE)
set views   $::env(TOP_HANDOFF)
file mkdir $views

# Final database and parasitics
read_db $results/6_final.odb
read_spef $results/6_final.spef

# ==============================================================================
# Constraints of one mode
# ==============================================================================

# The SDC is read on the built tree, so that its port budgets are set against
# the mean register arrival, as sign-off times them.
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
# Layout view
# ==============================================================================

# Abstract LEF
write_abstract_lef -bloat_occupied_layers $views/sdm_top.lef
utl::report "Wrote the layout view of $results to $views"
