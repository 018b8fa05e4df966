# ------------------------------------------------------------------------------
# abstract.tcl    Tile LEF and timing view at one corner
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set stage  $::env(TILE_ABSTRACT_SOURCE)
set views  $::env(TILE_VIEWS)
file mkdir $views

read_db $::env(RESULTS_DIR)/$stage.odb

# Stage parasitics
set spef $::env(RESULTS_DIR)/$stage.spef
if {[file exists $spef]} {
    read_spef $spef
} else {
    source $::env(LAYER_PARASITICS_FILE)
    estimate_parasitics -placement
}

# Constraints on the built tree
set ::sdm_tile_timing_view 1
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
set_propagated_clock [all_clocks]
if {[file exists $spef]} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# View without source latency
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name sdm_tile_$corner $views/sdm_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/sdm_tile.lef
}
utl::report "Wrote the $corner view of $stage to $views"
