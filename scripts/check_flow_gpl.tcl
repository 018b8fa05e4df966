# ------------------------------------------------------------------------------
# check_flow_gpl.tcl    Constraint, macro and supply gate after global placement
# ------------------------------------------------------------------------------

set failures 0

proc report {status item figure} {
    global failures
    if {$status eq "FAIL"} {
        incr failures
    }
    puts [format "%-4s  %-26s %s" $status $item $figure]
}

proc item {name body} {
    if {[catch {uplevel 1 $body} message]} {
        report FAIL $name "not measured: $message"
    }
}

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        puts "FAIL  $name is not set"
        exit 1
    }
    return $::env($name)
}

# ==============================================================================
# Inputs
# ==============================================================================

set odb_path [setting CHECK_ODB]
set sdc_path [setting CHECK_SDC]
set libs     [setting CHECK_LIBS]

# Known kit Liberty warning
suppress_message STA 1212

# Liberty and database
if {[catch {
    foreach path [concat $sdc_path $odb_path $libs] {
        if {![file readable $path]} {
            error "cannot read $path"
        }
    }
    foreach lib $libs {
        read_liberty $lib
    }
    read_db $odb_path
} message]} {
    puts "FAIL  inputs: $message"
    exit 1
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
puts "Database $odb_path, constraints $sdc_path"
puts ""

# ==============================================================================
# Constraints
# ==============================================================================

# The log of the read is searched, because the timer only warns about an object
# that a constraint names and the design lacks.
item "constraint objects" {
    set sdc_log ""
    set code [catch {tee -quiet -variable sdc_log [list read_sdc $sdc_path]} message]
    set unmatched [regexp -all -inline -line {^.*not found.*$} $sdc_log]
    if {$code} {
        report FAIL "constraint objects" "read_sdc stopped: $message"
    } else {
        foreach line $unmatched {
            puts "      $line"
        }
        report [expr {[llength $unmatched] ? "FAIL" : "PASS"}] "constraint objects" \
            "[llength $unmatched] unmatched objects"
    }
}

item "unconstrained endpoints" {
    set clean [tee -quiet -variable setup_log {check_setup -verbose -unconstrained_endpoints}]
    set lines [split [string trim $setup_log] "\n"]
    foreach line [lrange $lines 0 10] {
        puts "      $line"
    }
    report [expr {$clean ? "PASS" : "FAIL"}] "unconstrained endpoints" \
        [expr {$clean ? "none" : [lindex $lines 0]}]
}

# ==============================================================================
# Macros
# ==============================================================================

item "macro placement" {
    set core [$block getCoreArea]
    set grid [$tech getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    set wrong {}
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [$inst getLocation] x y
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend wrong "[$inst getName] unplaced"
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend wrong "[$inst getName] outside the core"
        }
        if {$x % $grid || $y % $grid} {
            lappend wrong "[$inst getName] off the [expr {double($grid) / [$block getDefUnits]}] um grid"
        }
    }
    foreach first $macros {
        set a [$first getBBox]
        foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
            set b [$second getBBox]
            if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
                lappend wrong "[$first getName] overlaps [$second getName]"
            }
        }
    }
    foreach line $wrong {
        puts "      $line"
    }
    report [expr {[llength $wrong] ? "FAIL" : "PASS"}] "macro placement" \
        "[llength $macros] macros, [llength $wrong] faults"
}

# ==============================================================================
# Supplies
# ==============================================================================

# Cells added after the flow's global_connect keep their supply pins open
item "supply pins connected" {
    set open [dict create]
    set count 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                continue
            }
            incr count
            if {[$iterm getNet] eq "NULL"} {
                dict incr open "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    set total [tcl::mathop::+ 0 {*}[dict values $open]]
    report [expr {$total || !$count ? "FAIL" : "PASS"}] "supply pins connected" \
        "$total of $count open [lrange $open 0 7]"
}

# Cells are not on rows yet, so only the grid and fixed cells are traced
item "supply grid" {
    set nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} && [$net isSpecial]} {
            lappend nets $net
        }
    }
    if {![llength $nets]} {
        error "no supply net"
    }
    foreach net $nets {
        if {[catch {check_power_grid -net [$net getName] -floorplanning} message]} {
            report FAIL "supply grid [$net getName]" "check_power_grid: $message"
        } else {
            report PASS "supply grid [$net getName]" "all shapes connected"
        }
    }
}

# ==============================================================================
# Verdict
# ==============================================================================

puts ""
if {$failures} {
    puts "check_flow_gpl: $failures item(s) FAIL"
    exit 1
}
puts "check_flow_gpl: PASS"
exit 0
