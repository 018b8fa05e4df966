# ------------------------------------------------------------------------------
# eco.tcl    Timing ECO on the routed top
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl

# Flow constraints, AXI on clk
load_design 6_final.odb 6_final.sdc

# Routing layers as in the flow
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]

# Routed parasitics, both corners
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# New and changed nets are estimated from placement, because the resizer would
# otherwise time them as if their loads sat on the driver. Every other net keeps
# its extracted parasitics.
est::set_parasitics_src placement

# ==============================================================================
# Scan shift view of the resets
# ==============================================================================

# The reset inputs get a hold check against the mean register arrival, as scan
# shift times them. The functional constraints take none, because the resets
# count from the clock edge itself.
source /opt/signoff/sdc.tcl
set reset_ports [get_ports {rst_n axi_rst_n}]
set_input_delay {*}[at_mean_arrival clk] -min 0 $reset_ports
unset_path_exceptions -hold -from $reset_ports

# ==============================================================================
# Repair
# ==============================================================================

# Instance masters and locations
proc state_of {block} {
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::env(FILL_CELLS)} continue
        dict set found [$inst getName] [list $master {*}[$inst getLocation]]
    }
    return $found
}

# Slack before repair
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

# Legalize repaired cells
set_placement_padding -global \
    -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
    -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose

# ==============================================================================
# Reroute
# ==============================================================================

# Nets on changed instances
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

# Every signal net is routed again from the guides. A route of the changed nets
# alone can stop with DRT-1231 on pins that it can no longer reach, and leaves
# shorts where moved cells lie under old wires.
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

# Final slack and results
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
