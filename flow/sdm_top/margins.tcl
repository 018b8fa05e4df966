# ------------------------------------------------------------------------------
# margins.tcl    Worst margin of each timing and electrical class
# ------------------------------------------------------------------------------

proc fail {text} {
    puts "MARGIN ERROR $text"
    exit 1
}

# Rows of each session
set session_corner [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
set margin_mode $::env(MARGIN_MODE)
set expected_rows {slow,func 4 fast,func 3 fast,shift 1}
if {![dict exists $expected_rows "$session_corner,$margin_mode"]} {
    fail "no session for corner '$session_corner' in mode '$margin_mode'"
}
set corner_name [dict get {slow SS fast FF} $session_corner]
set sdc_file [dict get [list func $::env(TOP_SDC_FILE) shift $::env(MARGIN_SHIFT_SDC)] $margin_mode]
set rows_file $::env(MARGIN_ROWS)
file delete $rows_file

foreach input [list $::env(MARGIN_ODB) $::env(MARGIN_SPEF) $sdc_file] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

# ==============================================================================
# Design, constraints and parasitics
# ==============================================================================

# Plain copies of the kit's Liberty files lose the condition
# "(ENA) + (!ENA * SE)" on the clock gates' falling arc, as the sign-off timer
# reads them. With it the timer disables the rising arc too, and in shift mode
# axi_clk would start at the gate output with no latency.
set liberty_dir $::env(MARGIN_LIBERTY)
file mkdir $liberty_dir
set lib_key "[string toupper $session_corner]_LIB_FILES"
set mended 0
set libs {}
foreach lib $::env($lib_key) {
    if {[file extension $lib] eq ".lib"} {
        set handle [open $lib]
        set text [read $handle]
        close $handle
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count} {
            set lib [file join $liberty_dir [file tail $lib]]
            set handle [open $lib w]
            puts -nonewline $handle $text
            close $handle
            incr mended $count
        }
    }
    lappend libs $lib
}
set ::env($lib_key) $libs
puts "MARGIN $mended clock gate arc conditions removed"

# Libraries and database
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(MARGIN_ODB)

# Plain names for the SPEF
set block [ord::get_db_block]
foreach object [concat [$block getNets] [$block getInsts]] {
    if {[regsub -all {\\/} [$object getName] / plain]} {
        $object rename $plain
    }
}

# SPEF with its own divider
proc read_parasitics {path} {
    sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $path] 1]
    read_spef $path
    sta::set_path_divider /
}

# Parasitics are read before the SDC, whose port budgets ask for clock arrivals,
# and again after it, because a load set once the timer holds a net's reduced
# model does not reach that model.
read_parasitics $::env(MARGIN_SPEF)
set ::env(SIGNOFF_MODE) $margin_mode
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
read_parasitics $::env(MARGIN_SPEF)

# Recovery, removal and gating checks
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set_cmd_units -time ps -capacitance fF

# Unannotated loaded drivers fail
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $text] != 2} {
    fail "unparsed parasitic annotation report: $text"
}
set bare {}
foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Found *" $line]} continue
    set pin [get_pins -quiet $line]
    if {$pin eq ""} {
        set pin [get_ports -quiet $line]
    }
    if {$pin eq ""} {
        fail "unparsed parasitic annotation line '$line'"
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend bare $line
    }
}
if {[llength $bare]} {
    fail "[llength $bare] drivers with loads not annotated by $::env(MARGIN_SPEF), first [lindex $bare 0]"
}

# ==============================================================================
# Rows
# ==============================================================================

set rows {}

# Table order of the rows
set row_order {setup,SS,func 1 hold,FF,func 2 hold,FF,shift 3 slew,SS,func 4 slew,FF,func 5
               capacitance,SS,func 6 capacitance,FF,func 7 fanout,SS,func 8}

proc add_row {class value limit margin unit violators where} {
    global rows corner_name margin_mode row_order
    set order [dict get $row_order $class,$corner_name,$margin_mode]
    lappend rows [list $order $class $corner_name $margin_mode $value $limit $margin $unit $violators $where]
    puts [format "MARGIN %-12s %s %-5s value %s limit %s margin %s %s, %s violators, %s" \
        $class $corner_name $margin_mode $value $limit $margin $unit $violators $where]
}

proc ps {seconds} {
    return [format %.2f [expr {$seconds * 1e12}]]
}

# ==============================================================================
# Path checks
# ==============================================================================

# Worst path over all checks
proc path_row {class side} {
    set worst [sta::worst_slack_cmd $side]
    set ends [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
        fail "$class: no constrained path"
    }
    set end [lindex $ends 0]
    set slack [$end slack]
    if {abs($slack - $worst) > 1e-15} {
        fail "$class: worst path slack [ps $slack] ps differs from the worst slack [ps $worst] ps"
    }
    set from [get_full_name [get_property $end startpoint]]
    set to [get_full_name [get_property $end endpoint]]
    set launch [get_property $end startpoint_clock]
    set capture [get_property $end endpoint_clock]
    set clocks [expr {$launch eq "" ? "" : [get_name $launch]}]/[expr {$capture eq "" ? "" : [get_name $capture]}]
    set where "$from -> $to ([$end check_role], $clocks)"
    set arrival [ps [$end data_arrival_time]]
    set required [ps [$end data_required_time]]

    # This search comes last, because it frees the path ends of the one above.
    set violators [llength [find_timing_paths -path_delay $side -slack_max -1e-6 \
                                -group_path_count 1000000 -endpoint_path_count 1]]
    add_row $class $arrival $required [ps $slack] ps $violators $where
}

# Setup slow, hold fast
if {$margin_mode eq "func" && $session_corner eq "slow"} {
    path_row setup max
}
if {$session_corner eq "fast"} {
    path_row hold min
}

# ==============================================================================
# Electrical checks
# ==============================================================================

# Lines of a check report
proc check_lines {class args} {
    set title [dict get {max_slew "max slew" max_capacitance "max capacitance" max_fanout "max fanout"} $class]
    sta::redirect_string_begin
    report_check_types -$class -no_line_splits -digits 3 {*}$args
    set text [sta::redirect_string_end]
    set found {}
    set titled 0
    foreach line [split $text "\n"] {
        set line [string trim $line]
        if {$line eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} continue
        if {$line eq $title} {
            incr titled
            continue
        }
        if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\((MET|VIOLATED)\)$} $line -> pin limit value slack]} {
            fail "$class: unparsed report line '$line'"
        }
        lappend found [list $pin $limit $value $slack]
    }
    if {[llength $found] && $titled != 1} {
        fail "$class: $titled section titles for [llength $found] lines"
    }
    return $found
}

# Worst pin and violator count
proc electrical_row {class label unit} {
    set worst [check_lines $class]
    if {[llength $worst] != 1} {
        fail "$label: [llength $worst] worst pins reported, not one"
    }
    lassign [lindex $worst 0] pin limit value slack
    set violators [llength [check_lines $class -violators -max_count 10000000]]
    add_row $label $value $limit $slack $unit $violators $pin
}

# Slew and capacitance
if {$margin_mode eq "func"} {
    electrical_row max_slew slew ps
    electrical_row max_capacitance capacitance fF
}

# The largest fanout is counted from the netlist and shown without a limit,
# because neither the kit's Liberty nor the SDC sets one.
if {$margin_mode eq "func" && $session_corner eq "slow"} {
    set worst [check_lines max_fanout]
    if {[llength $worst] == 1} {
        lassign [lindex $worst 0] pin limit value slack
        set violators [llength [check_lines max_fanout -violators -max_count 10000000]]
        add_row fanout [format %.0f $value] [format %.0f $limit] [format %.0f $slack] pins $violators $pin
    } elseif {[llength $worst] == 0} {
        set largest -1
        set largest_net ""
        foreach net [[ord::get_db_block] getNets] {
            if {[$net getSigType] in {POWER GROUND}} continue
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT"} {
                    incr loads
                }
            }
            if {$loads > $largest} {
                set largest $loads
                set largest_net $net
            }
        }
        if {$largest < 1} {
            fail "fanout: no net with a load"
        }
        set driver [$largest_net getFirstOutput]
        set driver [expr {$driver eq "NULL" ? "port" : "[[$driver getInst] getName]/[[$driver getMTerm] getName]"}]
        add_row fanout $largest none - pins 0 "$driver (net [$largest_net getName])"
    } else {
        fail "fanout: [llength $worst] worst pins reported, not one"
    }
}

# ==============================================================================
# Rows out
# ==============================================================================

set expected [dict get $expected_rows "$session_corner,$margin_mode"]
if {[llength $rows] != $expected} {
    fail "[llength $rows] rows for $session_corner $margin_mode, not $expected"
}
set handle [open $rows_file w]
foreach row $rows {
    puts $handle [join $row "\t"]
}
close $handle
