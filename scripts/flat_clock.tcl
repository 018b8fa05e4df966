# ------------------------------------------------------------------------------
# flat_clock.tcl    Flat clock insertion and skew across the block
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] flat_read.tcl]

# Insertion and skew limits (ps)
set insertion_limit [dict create clk 595.0 axi_clk 714.0]
set skew_limit      100.0

# ==============================================================================
# Sinks
# ==============================================================================

# Register clock pins come from the procedure that the SDC sources for its port
# budgets, so that the midpoint of early and late arrival is the sign-off
# command's own. The SRAMs' clock pins are added, because their views hold no
# register.
set found [::clock_arrival::latencies {}]

# SRAM clock pins
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $macros] != 8} {
    stop "the block holds [llength $macros] SRAMs, not 8"
}
foreach macro $macros {
    set pin [get_pins [get_full_name $macro]/clk]
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
        dict set found $clock $pin $corners
    }
}

# Late arrival of active edge
proc late_arrival {pin clock} {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
        set edge rise
    }
    set latest ""
    dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
        if {[lindex $key 0] ne $clock} {
            continue
        }
        if {$latest eq "" || $seconds > $latest} {
            set latest $seconds
        }
    }
    return $latest
}

proc group_of {pin} {
    set name [get_full_name $pin]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $master]} {
        return sram
    }
    set level [level_of $name]
    return [expr {$level eq "top" ? "top" : $level}]
}

proc ps {seconds} {
    return [expr {$seconds * 1e12}]
}

# ==============================================================================
# Insertion per clock
# ==============================================================================

puts "\nClock insertion at the $corner corner, late arrival from the clk port"
puts [format "      %-8s %-9s %7s %9s %9s %9s  %s" clock group sinks "min (ps)" "max (ps)" limit "latest sink"]
set skew_sinks {}
foreach clock [dict keys $insertion_limit] {
    if {![dict exists $found $clock]} {
        judge FAIL "$clock reaches no register or SRAM clock pin"
        continue
    }
    set limit [dict get $insertion_limit $clock]
    set groups [dict create]
    dict for {pin corners} [dict get $found $clock] {
        set middle [ps [lindex [dict values $corners] 0]]
        set late [late_arrival $pin $clock]
        if {$late eq ""} {
            judge FAIL "$clock: no late arrival at [get_full_name $pin]"
            continue
        }
        set late [ps $late]
        foreach group [list [group_of $pin] all] {
            dict lappend groups $group [list $late $middle [get_full_name $pin]]
        }
        if {$clock eq "clk"} {
            lappend skew_sinks [list $late $middle [get_full_name $pin] [group_of $pin]]
        }
    }
    foreach group [lsort -dictionary [dict keys $groups]] {
        if {$group eq "all"} {
            continue
        }
        set sinks [dict get $groups $group]
        set latest [lindex [lsort -real -index 0 $sinks] end]
        set earliest [lindex [lsort -real -index 0 $sinks] 0]
        puts [format "      %-8s %-9s %7d %9.1f %9.1f %9s  %s" $clock $group [llength $sinks] \
                  [lindex $earliest 0] [lindex $latest 0] "" [lindex $latest 2]]
    }
    set sinks [dict get $groups all]
    set latest [lindex [lsort -real -index 0 $sinks] end]
    set latest_middle [lindex [lsort -real -index 1 $sinks] end 1]
    set status [expr {[lindex $latest 0] <= $limit ? "PASS" : "FAIL"}]
    judge $status [format "%-8s %-9s %7d %9s %9.1f %9.1f  %s (midpoint %.1f)" $clock insertion [llength $sinks] \
                       "" [lindex $latest 0] $limit [lindex $latest 2] $latest_middle]
}

# ==============================================================================
# Skew of clk across the block
# ==============================================================================

# Skew is judged on the midpoint of early and late arrival, the basis of the
# sign-off command's mean arrival. The spread of late arrivals is shown beside it.
if {[llength $skew_sinks]} {
    set by_middle [lsort -real -index 1 $skew_sinks]
    set by_late [lsort -real -index 0 $skew_sinks]
    set skew [expr {[lindex $by_middle end 1] - [lindex $by_middle 0 1]}]
    set late_skew [expr {[lindex $by_late end 0] - [lindex $by_late 0 0]}]
    puts "\nSkew of clk at the $corner corner over [llength $skew_sinks] register and SRAM clock pins"
    puts [format "      earliest %7.1f ps  %s" [lindex $by_middle 0 1] [lindex $by_middle 0 2]]
    puts [format "      latest   %7.1f ps  %s" [lindex $by_middle end 1] [lindex $by_middle end 2]]
    puts [format "      late arrivals alone spread %.1f ps" $late_skew]
    set registers [lsort -real -index 1 [lsearch -all -inline -not -index 3 $skew_sinks sram]]
    if {[llength $registers]} {
        puts [format "      registers without the SRAMs spread %.1f ps" \
                  [expr {[lindex $registers end 1] - [lindex $registers 0 1]}]]
    }
    judge [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] \
        [format "clk skew %.1f ps (midpoint of early and late), limit %.1f ps" $skew $skew_limit]
} else {
    judge FAIL "clk skew: no sink of clk found"
}

# ==============================================================================
# Result
# ==============================================================================

set sources "tile [file tail $tile_netlist], top [file tail $top_netlist]"
if {$top_unannotated} {
    puts "\nWARN  the top's wires were not annotated (FLAT_ALLOW_NO_TOP_SPEF=1)"
}
if {$failures} {
    puts "FAIL  flat_clock $corner: $failures failures ($sources)"
    exit 1
}
puts "PASS  flat_clock $corner ($sources)"
exit 0
