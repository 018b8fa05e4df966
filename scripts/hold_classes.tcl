# ------------------------------------------------------------------------------
# hold_classes.tcl    Hold buffers of a database by path class
# ------------------------------------------------------------------------------

proc fail {message} {
    puts "FAIL hold_classes $message"
    exit 1
}

foreach name {HOLD_ODB HOLD_LEVEL} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set odb_file $::env(HOLD_ODB)
set level    $::env(HOLD_LEVEL)
if {$level ni {top tile}} {
    fail "level must be top or tile, not '$level'"
}
if {![file readable $odb_file]} {
    fail "cannot read $odb_file"
}
if {[catch {read_db $odb_file} message]} {
    fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_file holds no block"
}
if {[$block getName] ne "sdm_$level"} {
    fail "$odb_file holds [$block getName], not sdm_$level"
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc buffer_pins {inst} {
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend input $iterm
        } elseif {[$iterm isOutputSignal]} {
            lappend output $iterm
        }
    }
    return [list $input $output]
}

# ==============================================================================
# Trace through buffers
# ==============================================================================

# Loads through buffers
proc loads_of {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            } else {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

# Source through buffers
proc source_of {net} {
    set seen {}
    while {1} {
        if {[dict exists $seen [$net getName]]} {
            return ""
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return ""
        }
    }
}

# Scan shift loads
proc is_shift_load {iterm} {
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^SDF[HL]x} $name] && $pin eq "SI"} {
        return 1
    }
    if {[regexp {^D[HL]Lx} $name] && $pin eq "D"} {
        return 1
    }
    return [expr {[$master isBlock] && [string match {scan_in\[*\]} $pin]}]
}

# ==============================================================================
# Classes
# ==============================================================================

# Every hold buffer counts once, in the first class that fits:
#   shift       feeds a scan SI pin, a latch D pin or a tile's scan_in pin
#   ports       starts at an input port or feeds an output port
#   functional  any other buffer with a driver and a load
# repair_timing names the hold buffers hold<N> at every stage of the flow.
set counts [dict create shift 0 ports 0 functional 0]
set masters [dict create]
set unclassified {}
foreach inst [$block getInsts] {
    if {![regexp {^hold\d+$} [$inst getName]]} continue
    dict incr masters [[$inst getMaster] getName]
    lassign [buffer_pins $inst] inputs outputs
    if {![is_buffer $inst] || [llength $inputs] != 1 || [llength $outputs] != 1} {
        lappend unclassified "[$inst getName] ([[$inst getMaster] getName]): not a buffer"
        continue
    }
    set input_net [$inputs getNet]
    set output_net [$outputs getNet]
    if {$input_net eq "NULL" || $output_net eq "NULL"} {
        lappend unclassified "[$inst getName]: unconnected pin"
        continue
    }
    set source [source_of $input_net]
    set loads [loads_of $output_net]
    if {$source eq ""} {
        lappend unclassified "[$inst getName]: no driver on [$input_net getName]"
        continue
    }
    if {![llength $loads]} {
        lappend unclassified "[$inst getName]: no load on [$output_net getName]"
        continue
    }

    # First class that fits
    set class functional
    if {[lindex $source 0] eq "port"} {
        set class ports
    }
    foreach load $loads {
        lassign $load kind object
        if {$kind eq "port"} {
            if {$class eq "functional"} {
                set class ports
            }
        } elseif {[is_shift_load $object]} {
            set class shift
            break
        }
    }
    dict incr counts $class
}

# ==============================================================================
# Report
# ==============================================================================

set latches 0
foreach inst [$block getInsts] {
    if {[regexp {^D[HL]Lx} [[$inst getMaster] getName]]} {
        incr latches
    }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
puts "Hold buffers of [$block getName] in $odb_file"
puts [format "  %-12s %6s" class buffers]
dict for {class count} $counts {
    puts [format "  %-12s %6d" $class $count]
}
puts [format "  %-12s %6d" total [expr {$total + [llength $unclassified]}]]
puts "  masters: [join [lmap {name count} [lsort -stride 2 $masters] {format "%s %d" $name $count}] {, }]"
puts "  latches: $latches"
if {[llength $unclassified]} {
    foreach line [lrange $unclassified 0 19] {
        puts "  unclassified $line"
    }
    fail "[llength $unclassified] hold buffers unclassified"
}
puts [format "PASS hold_classes %s shift %d ports %d functional %d total %d" \
    $level [dict get $counts shift] [dict get $counts ports] [dict get $counts functional] $total]
