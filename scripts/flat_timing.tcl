# ------------------------------------------------------------------------------
# flat_timing.tcl    Flat setup and hold across tile and top
# ------------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] flat_read.tcl]

set loop_pattern "*u_running_min.minimum*"
set report_dir ""
if {[info exists ::env(FLAT_REPORT_DIR)] && $::env(FLAT_REPORT_DIR) ne ""} {
    set report_dir $::env(FLAT_REPORT_DIR)
    file mkdir $report_dir
}

# Setup is judged first at the slow corner and hold first at the fast one.
# Both are judged at both, because the tile's hold margin shrinks in a flat run.
set sides [expr {$corner eq "slow" ? {max min} : {min max}}]
set period [get_property [get_clocks clk] period]

proc check_name {side} {
    return [expr {$side eq "max" ? "setup" : "hold"}]
}

proc worst_end {side args} {
    set ends [find_timing_paths -path_delay $side -sort_by_slack \
                  -group_path_count 1 -endpoint_path_count 1 {*}$args]
    return [lindex $ends 0]
}

# Path report and edge times
proc path_text {end} {
    sta::redirect_string_begin
    sta::report_path_end $end
    return [sta::redirect_string_end]
}

proc edges {text} {
    set times {}
    foreach {match time} [regexp -all -inline -line {^\s+[-\d.]+\s+([-\d.]+)\s+clock \S+ \((?:rise|fall) edge\)} $text] {
        lappend times $time
    }
    return $times
}

proc keep {title text} {
    global report_dir corner
    if {$report_dir eq ""} {
        return
    }
    set handle [open [file join $report_dir "$corner.rpt"] a]
    puts $handle "# $title\n$text"
    close $handle
}

proc slack_of {end} {
    return [get_property $end slack]
}

proc verdict {slack} {
    return [expr {$slack < 0 ? "FAIL" : "PASS"}]
}

# Fresh report file
if {$report_dir ne ""} {
    file delete [file join $report_dir "$corner.rpt"]
}

foreach side $sides {
    set check [check_name $side]

    # ==========================================================================
    # Whole block by clock group
    # ==========================================================================

    puts "\n$check at the $corner corner, whole block, worst path per clock group"
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        judge FAIL "$check: no constrained path found"
    }
    foreach end $ends {
        set slack [slack_of $end]
        set group [get_full_name [get_property $end endpoint_clock]]
        if {[$end is_path_delay]} {
            append group "/max_delay"
        }
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        judge [verdict $slack] [format "%-5s %-17s %9.2f ps  %s -> %s" $check $group $slack $start $finish]
        keep "$check, group $group" [path_text $end]
    }

    # ==========================================================================
    # Running-minimum loop of every tile
    # ==========================================================================

    puts "\n$check at the $corner corner, worst path into the running-minimum registers"
    puts [format "      %-5s %-8s %9s  %-13s  %s" check instance slack "edges (ps)" "start -> end"]
    foreach tile $tiles {
        set registers [get_pins -quiet $tile/$loop_pattern/D]
        if {![llength $registers]} {
            judge FAIL "$check $tile: no register data pin matches $loop_pattern/D"
            continue
        }
        set launches [get_cells -quiet $tile/$loop_pattern]
        foreach {scope arguments} [list into [list -to $registers] around [list -from $launches -to $registers]] {
            set end [worst_end $side {*}$arguments]
            if {$end eq ""} {
                judge FAIL "$check $tile: no path $scope the running-minimum registers"
                continue
            }
            set slack [slack_of $end]
            set text [path_text $end]
            set times [edges $text]
            set start [get_full_name [get_property $end startpoint]]
            set finish [get_full_name [get_property $end endpoint]]
            set status [verdict $slack]

            # The loop must be timed launch to the next edge for setup and on the same edge for hold.
            lassign $times launch capture
            set expected [expr {$side eq "max" ? $period : 0.0}]
            if {[llength $times] != 2 || abs($capture - $launch - $expected) > 0.01} {
                set status FAIL
                puts "      $tile: edges $times, expected a separation of $expected ps"
            }
            judge $status [format "%-5s %-8s %9.2f ps  %6.1f->%-6.1f %-6s %s -> %s" $check $tile $slack $launch $capture $scope $start $finish]
            keep "$check, $tile, $scope the running-minimum registers" $text
        }
    }

    # ==========================================================================
    # Paths across each tile's edge
    # ==========================================================================

    # Scan ports are left out here, because the whole-block figure above holds
    # their paths and the shift mode is signed off at each level.
    puts "\n$check at the $corner corner, worst functional path across each tile's edge"
    foreach tile $tiles {
        set inputs {}
        set outputs {}
        foreach pin [get_pins $tile/*] {
            set port [string range [get_full_name $pin] [string length $tile/] end]
            if {$port eq "clk" || [string match scan_* $port]} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                lappend inputs $pin
            } else {
                lappend outputs $pin
            }
        }
        foreach {direction pins} [list "top to tile" $inputs "tile to top" $outputs] {
            set end [worst_end $side -through $pins]
            if {$end eq ""} {
                judge FAIL "$check $tile: no path $direction"
                continue
            }
            set slack [slack_of $end]
            set start [get_full_name [get_property $end startpoint]]
            set finish [get_full_name [get_property $end endpoint]]
            judge [verdict $slack] [format "%-5s %-8s %-11s %9.2f ps  %s -> %s" $check $tile $direction $slack $start $finish]
            keep "$check, $tile, $direction" [path_text $end]
        }
    }
}

# ==============================================================================
# Result
# ==============================================================================

set sources "tile [file tail $tile_netlist], top [file tail $top_netlist]"
if {$top_unannotated} {
    puts "\nWARN  the top's wires were not annotated (FLAT_ALLOW_NO_TOP_SPEF=1)"
}
if {$failures} {
    puts "FAIL  flat_timing $corner: $failures failures ($sources)"
    exit 1
}
puts "PASS  flat_timing $corner ($sources)"
exit 0
