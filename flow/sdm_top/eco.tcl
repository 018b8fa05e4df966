# ------------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed top
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# The flow's constraints time the AXI registers on clk, so that each corner
# keeps its own latency.
load_design 6_final.odb 6_final.sdc

# Routing layers as in the flow
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]

foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# A net that the repair adds or changes is estimated from its Steiner tree
# with the layer parasitics of set_rc.tcl. It has no extracted parasitics,
# and without a source of estimates the resizer would time it as if its loads
# sat on its driver. Every other net keeps its extracted parasitics.
est::set_parasitics_src placement

# ==============================================================================
# Scan shift view of the resets
# ==============================================================================

# The functional constraints take no hold check on the reset inputs, which
# count from the clock edge itself. Scan shift times them as plain inputs
# against the mean register arrival, so the ECO checks their hold that way.
source /opt/signoff/sdc.tcl
set reset_ports [get_ports {rst_n axi_rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0 $reset_ports
unset_path_exceptions -hold -from $reset_ports

# ==============================================================================
# Repair
# ==============================================================================

proc state_of {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::env(FILL_CELLS)} continue
        dict set found [$inst getName] [list $master {*}[$inst getLocation]]
    }
    return $found
}

set block [ord::get_db_block]
set before [state_of $block]

report_worst_slack -max
report_worst_slack -min
report_tns

remove_fillers
global_route -start_incremental

set_dont_use $::env(DONT_USE_CELLS)
# Slew and capacitance are repaired 15% under their limits, because the full
# route below moves untouched nets too.
repair_design -slew_margin 15 -cap_margin 15 -verbose

# No buffer is removed, because merging two nets can stop the incremental
# global route with GRT-0703.
repair_timing -setup -setup_margin 10 -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -setup_margin 0 -verbose

set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ==============================================================================
# Reroute
# ==============================================================================

# Every signal net loses its wires and is routed again from the guides. A
# route of only the changed nets can stop with DRT-1231 on pins of untouched
# nets that it can no longer reach, and leaves shorts where moved cells lie
# under old wires.
set touched {}
set after [state_of $block]
dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
set changed [expr {[dict size $after] - [dict size $before]}]
utl::report "ECO: [dict size $touched] nets on changed instances, $changed instances added"

global_route -end_incremental
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -or_seed $::env(OR_SEED) -verbose 1
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
