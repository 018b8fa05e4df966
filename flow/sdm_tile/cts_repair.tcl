# ------------------------------------------------------------------------------
# cts_repair.tcl    Port budgets on the built tree, then timing repair
# ------------------------------------------------------------------------------

# The constraints are read again, because the port budgets count from the mean
# register clock arrival, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC_FILE)
estimate_parasitics -placement

# Scan chains by clock branch
source [file join [file dirname [file normalize [info script]]] .. scan_restitch.tcl]
set scan_chains {}
for {set chain 0} {$chain < [llength [get_ports {scan_in[*]}]]} {incr chain} {
    lappend scan_chains [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
}
::scan_restitch::run $scan_chains 1000

# Scan enable tree by location
source [file join [file dirname [file normalize [info script]]] scan_enable.tcl]
::scan_enable::run scan_en
detailed_placement
estimate_parasitics -placement

# Timing repair
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
