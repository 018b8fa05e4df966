# ------------------------------------------------------------------------------
# port_model.tcl    Port register arrivals under each parasitics source
# ------------------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]

# Extracted parasitics under plain names
proc read_parasitics {} {
    set block [ord::get_db_block]
    set escaped {}
    foreach object [concat [$block getNets] [$block getInsts]] {
        set name [$object getName]
        if {[regsub -all {\\/} $name / plain]} {
            $object rename $plain
            lappend escaped $object $name
        }
    }
    foreach {corner file} {slow SS.spef fast FF.spef} {
        set path [file join $::env(PORT_MODEL_SPEF) $file]
        set divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
        sta::set_path_divider $divider
        read_spef -corner $corner $path
        sta::set_path_divider /
    }
    foreach {object name} $escaped {
        $object rename $name
    }
}

# Mean and port register arrivals
proc write_arrivals {tag} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $latencies clk] {
        if {[dict exists $::port_align::excluded [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
        set sum [expr {$sum + [dict get $corners slow]}]
        incr count
    }
    set handle [open $::env(PORT_MODEL_OUT).$tag w]
    puts $handle [format "mean %.3f %d" [expr {$sum / $count * 1e12}] $count]
    foreach entry $::port_align::registers {
        lassign $entry register pin
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk slow]} continue
        puts $handle [format "%s %.3f" $register [expr {[dict get $times clk slow] * 1e12}]]
    }
    close $handle
}

read_parasitics
est::set_parasitics_src placement
source /opt/signoff/sdc.tcl
source $::env(PORT_MODEL_ALIGN)
::port_align::find_registers

# Arrivals on extracted parasitics
if {$::env(PORT_MODEL_MODE) eq "measure"} {
    write_arrivals measured
    exit
}

# Replay of the alignment
write_arrivals loaded_before
estimate_parasitics -placement
write_arrivals estimated_before
read_parasitics

remove_fillers
global_route -start_incremental
set_dont_use $::env(DONT_USE_CELLS)
::port_align::run
write_arrivals aligned
estimate_parasitics -placement
write_arrivals estimated_after
