# ------------------------------------------------------------------------------
# route_variation.tcl    Slew and capacitance change of untouched nets
# ------------------------------------------------------------------------------

proc fail {text} {
    puts "ROUTE ERROR $text"
    exit 1
}

# Slow corner and inputs
if {![info exists ::env(CORNERS)] || $::env(CORNERS) ne "slow"} {
    fail "the slow corner alone is loaded, not '[expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]'"
}
set spef_file $::env(ROUTE_SPEF)
set dump_file $::env(ROUTE_DUMP)
set reference_file [expr {[info exists ::env(ROUTE_REFERENCE)] ? $::env(ROUTE_REFERENCE) : ""}]
file delete $dump_file
foreach input [concat [list $::env(ROUTE_ODB) $spef_file $::env(TOP_SDC_FILE)] $reference_file] {
    if {![file readable $input]} {
        fail "cannot read $input"
    }
}

# ==============================================================================
# Design, constraints and parasitics
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTE_ODB)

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
# and again after it, so that its loads reach the reduced net models.
read_parasitics $spef_file
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
read_parasitics $spef_file
set_cmd_units -time ps -capacitance fF

# Unannotated loaded drivers fail
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {[regexp -all {Found \d+ (?:partially )?unannotated drivers} $text] != 2} {
    fail "unparsed parasitic annotation report: $text"
}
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
        fail "driver $line has loads and no parasitics in $spef_file"
    }
}

# ==============================================================================
# Nets of this database
# ==============================================================================

# Record of each loaded net
sta::worst_slack_cmd max
set scene [sta::cmd_scene]
set nets {}
set pin_count 0
foreach net [get_nets *] {
    set pins [get_pins -quiet -of_objects $net]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $pins] + [llength $ports] < 2} continue
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] in {POWER GROUND}} continue

    set cells {}
    set slews {}
    set inputs {}
    foreach pin $pins {
        set name [get_full_name $pin]
        set cell [get_cells -of_objects $pin]
        lappend cells "$name [get_property $cell ref_name]"
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            fail "no slew at $name"
        }
        lappend slews $name $slew
        incr pin_count
        if {[get_property $pin direction] eq "output"} {
            foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
                set feed [get_nets -quiet -of_objects $input]
                if {$feed ni {"" NULL}} {
                    lappend inputs [get_full_name $feed]
                }
            }
        }
    }
    foreach port $ports {
        lappend cells "[get_full_name $port] port"
    }
    set capacitance [expr {[$net wire_capacitance $scene max] * 1e15}]
    dict set nets [get_full_name $net] [list [lsort $cells] $capacitance $slews [lsort -unique $inputs]]
}
if {![dict size $nets]} {
    fail "no net with a load in $::env(ROUTE_ODB)"
}

# Dump for a later comparison
set handle [open $dump_file w]
dict for {name record} $nets {
    puts $handle [list $name {*}$record]
}
close $handle
puts "ROUTE [dict size $nets] nets, $pin_count pins read from $::env(ROUTE_ODB)"

if {$reference_file eq ""} {
    exit 0
}

# ==============================================================================
# Comparison with the reference database
# ==============================================================================

# Reference dump
set reference {}
set handle [open $reference_file]
while {[gets $handle line] >= 0} {
    dict set reference [lindex $line 0] [lrange $line 1 end]
}
close $handle

# Untouched nets
set untouched {}
set common 0
set resized 0
dict for {name record} $nets {
    if {![dict exists $reference $name]} continue
    incr common
    set cells [lindex $record 0]
    set cells_before [lindex [dict get $reference $name] 0]
    if {$cells eq $cells_before} {
        dict set untouched $name 1
    } elseif {[lmap cell $cells { lindex $cell 0 }] eq [lmap cell $cells_before { lindex $cell 0 }]} {
        incr resized
    }
}
if {![dict size $untouched]} {
    fail "no untouched net between $reference_file and $::env(ROUTE_ODB)"
}

# Nearest-rank percentiles
proc percentile {sorted percent} {
    set index [expr {int(ceil($percent / 100.0 * [llength $sorted])) - 1}]
    return [lindex $sorted [expr {max($index, 0)}]]
}

proc report_changes {title unit changes} {
    if {![llength $changes]} {
        puts [format "ROUTE %-34s %7d" $title 0]
        return
    }
    set sizes [lsort -real [lmap change $changes { expr {abs([lindex $change 1])} }]]
    set rising [lsort -real -decreasing -index 1 $changes]
    puts [format "ROUTE %-34s %7d  p50 %6.2f  p95 %6.2f  p99 %6.2f  max %6.2f %s" $title [llength $sizes] \
        [percentile $sizes 50] [percentile $sizes 95] [percentile $sizes 99] [lindex $sizes end] $unit]
    puts [format "ROUTE %-34s largest rise %+.2f %s at %s, largest fall %+.2f %s at %s" "" \
        [lindex $rising 0 1] $unit [lindex $rising 0 0] [lindex $rising end 1] $unit [lindex $rising end 0]]
}

# A pin's slew also moves with its driver's input slew, so a second set keeps
# the nets whose fan-in is untouched too. A third keeps pins over three quarters
# of the kit's 320 ps limit in either database, where the margin is spent.
set near_limit 240
set slew_changes {}
set settled_changes {}
set near_changes {}
set capacitance_changes {}
dict for {name _} $untouched {
    lassign [dict get $nets $name] cells capacitance slews inputs
    lassign [dict get $reference $name] cells_before capacitance_before slews_before
    lappend capacitance_changes [list $name [expr {$capacitance - $capacitance_before}]]
    set settled 1
    foreach input $inputs {
        if {![dict exists $untouched $input]} {
            set settled 0
        }
    }
    foreach {pin slew} $slews {
        set slew_before [dict get $slews_before $pin]
        set change [list $pin [expr {$slew - $slew_before}]]
        lappend slew_changes $change
        if {$settled} {
            lappend settled_changes $change
        }
        if {max($slew, $slew_before) > $near_limit} {
            lappend near_changes $change
        }
    }
}

# Change report
puts "ROUTE reference $reference_file: [dict size $reference] nets"
puts "ROUTE compared  $::env(ROUTE_ODB): [dict size $nets] nets"
puts "ROUTE $common nets in both by name, [dict size $untouched] untouched (same pins on the same cells),\
      $resized with the same pins on resized cells"
puts "ROUTE change from the reference, absolute value, nearest-rank percentiles"
report_changes "slew at SS, pins of untouched nets" ps $slew_changes
report_changes "slew at SS, fan-in untouched too" ps $settled_changes
report_changes "slew at SS, over $near_limit ps in either" ps $near_changes
report_changes "wire capacitance, untouched nets" fF $capacitance_changes
