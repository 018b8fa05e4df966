# ------------------------------------------------------------------------------
# mode_sdc.tcl    Tile constraints of one mode for the hand-off
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set mode  $::env(SIGNOFF_MODE)
set stage $::env(TILE_ABSTRACT_SOURCE)

read_db $::env(RESULTS_DIR)/$stage.odb
read_spef $::env(RESULTS_DIR)/$stage.spef

# Constraints on the built tree
set ::clock_tree_built 1
read_sdc $::env(TILE_HANDOFF_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(TILE_HANDOFF)/sdm_tile_$mode.sdc
utl::report "Wrote the $mode constraints of $stage to $::env(TILE_HANDOFF)"
