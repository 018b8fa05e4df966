# ------------------------------------------------------------------------------
# views_compare.tcl    View against netlist port slack, by group
# ------------------------------------------------------------------------------

lassign $argv tolerance
set corners [lrange $argv 1 end-1]
set folder [lindex $argv end]

# Group names in order
if {![info exists env(VIEWS_GROUPS)] || [catch {dict keys $env(VIEWS_GROUPS)} groups] || ![llength $groups]} {
    puts "VIEWS FAIL VIEWS_GROUPS does not name the port groups"
    exit 1
}
foreach name {VIEWS_SLOW_EDGE VIEWS_SLOW_CLOCK} {
    if {![info exists env($name)] || ![string is double -strict $env($name)]} {
        puts "VIEWS FAIL $name does not give a transition"
        exit 1
    }
}
set checks {"input setup" "input hold" "output setup" "output hold"}
set failures {}
set variant {}

# Findings, with the comparison named
proc fail {text} {
    global failures variant
    lappend failures [expr {$variant eq "" ? $text : "$text  $variant"}]
}

# ==============================================================================
# Rows of each session
# ==============================================================================

proc rows_of {path} {
    if {![file readable $path]} {
        fail "cannot read $path"
        return {}
    }
    set handle [open $path]
    set text [read $handle]
    close $handle
    set rows {}
    foreach line [split [string trim $text] "\n"] {
        set fields [split $line "\t"]
        if {[llength $fields] != 9} {
            fail "unparsed line in $path: $line"
            continue
        }
        dict set rows [lindex $fields 2] [lrange $fields 3 end]
    }
    return $rows
}

# ==============================================================================
# Comparison
# ==============================================================================

puts [format "%-8s %-9s %-13s %10s %10s %10s  %s" Corner Group Check View Netlist Difference Result]
puts [format "%-8s %-9s %-13s %10s %10s %10s  %s" ------ ----- ----- ---- ------- ---------- ------]

foreach {variant suffix} {{} {} slow-edge _slow_edge slow-clock _slow_clock} {
    set tag [expr {$variant eq "" ? "" : "  $variant"}]
    foreach corner $corners {
        set view [rows_of [file join $folder ${corner}_view$suffix.tsv]]
        set netlist [rows_of [file join $folder ${corner}_netlist$suffix.tsv]]
        foreach group $groups {
            if {![dict exists $view $group] || ![dict exists $netlist $group]} {
                fail "$corner $group: missing from the [expr {[dict exists $view $group] ? "netlist" : "view"}] report"
                continue
            }
            set view_figures [dict get $view $group]
            set netlist_figures [dict get $netlist $group]
            if {[lrange $view_figures 0 1] ne [lrange $netlist_figures 0 1]} {
                fail "$corner $group: view has [lindex $view_figures 0] inputs and [lindex $view_figures 1] outputs,\
                      netlist [lindex $netlist_figures 0] and [lindex $netlist_figures 1]"
                continue
            }
            set timed 0
            foreach check $checks a [lrange $view_figures 2 end] b [lrange $netlist_figures 2 end] {
                if {$a eq "-" && $b eq "-"} {
                    continue
                }
                if {$a eq "none" && $b eq "none"} {
                    puts [format "%-8s %-9s %-13s %10s %10s %10s  %s" $corner $group $check none none "" "not timed on either side"]$tag
                    continue
                }
                if {![string is double -strict $a] || ![string is double -strict $b]} {
                    fail "$corner $group $check: view $a, netlist $b"
                    puts [format "%-8s %-9s %-13s %10s %10s %10s  %s" $corner $group $check $a $b "" FAIL]$tag
                    continue
                }
                incr timed
                set difference [expr {$a - $b}]
                set result [expr {abs($difference) <= $tolerance ? "ok" : "FAIL"}]
                if {$result eq "FAIL"} {
                    fail "$corner $group $check: view $a ps, netlist $b ps, difference [format %.2f $difference] ps"
                }
                puts [format "%-8s %-9s %-13s %10.2f %10.2f %10.2f  %s" $corner $group $check $a $b $difference $result]$tag
            }
            if {!$timed} {
                fail "$corner $group: no check timed on either side"
            }
        }
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

puts "Slack in ps, counted from the clock edge at the clk port, tolerance $tolerance ps."
puts "The slow-edge lines have a transition of $env(VIEWS_SLOW_EDGE) ps at every data input on both sides,"
puts "and the slow-clock lines have $env(VIEWS_SLOW_CLOCK) ps at clk as well."
if {[llength $failures]} {
    foreach failure $failures {
        puts "VIEWS FAIL $failure"
    }
    puts "VIEWS FAIL [llength $failures] findings"
    exit 1
}
puts "VIEWS PASS [llength $corners] corners"
