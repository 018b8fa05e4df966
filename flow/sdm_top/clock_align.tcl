# ------------------------------------------------------------------------------
# clock_align.tcl    Branch alignment of the top's clock tree
# ------------------------------------------------------------------------------

namespace eval ::clock_align {
    variable reach_um        90.0
    variable delay_master    BUFx2_ASAP7_75t_L
    variable leaf_master     BUFx8_ASAP7_75t_L
    variable delay_ps        18.0
    variable tolerance_ps    8.0
    variable max_delays      8
    variable floor_margin_ps 20.0
    variable counter         0
    variable corner          slow
    # Tile insertion, slow view (ps)
    variable fixed_insertion {}
}

# Instance queries
proc ::clock_align::master_name {inst} {
    return [[$inst getMaster] getName]
}

proc ::clock_align::is_buffer {inst} {
    return [regexp {^(BUF|HB)} [master_name $inst]]
}

proc ::clock_align::is_gate {inst} {
    return [string match ICG* [master_name $inst]]
}

proc ::clock_align::is_block_sink {inst} {
    set master [master_name $inst]
    return [expr {[string match fakeram* $master] || $master eq "sdm_tile"}]
}

proc ::clock_align::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Midway rising arrival (ps)
proc ::clock_align::arrival {iterm} {
    variable corner
    set pin [get_pins [$iterm getName]]
    if {$pin eq ""} {
        return ""
    }
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} {
            return [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    return ""
}

proc ::clock_align::location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

# ==============================================================================
# Tree walk
# ==============================================================================

# A branch is the clock pin of a gate on the ungated tree, or the input of a
# leaf buffer that drives sinks only. A sink on a net that also drives buffers
# first gets a leaf buffer, so that it can move.
proc ::clock_align::walk {root_net} {
    variable nets
    variable units
    variable leaf_master
    variable counter
    set nets [dict create]
    set units [dict create]
    set block [ord::get_db_block]
    set pending [list [list $root_net root]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net domain
        set pending [lrange $pending 1 end]
        set buffers {}
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst] && [output_net $inst] ne "NULL"} {
                lappend buffers $inst
            } elseif {[is_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                dict set units [$inst getName] [list gate $iterm $domain]
                lappend pending [list [output_net $inst] [$inst getName]]
            } elseif {[[$inst getMaster] isSequential] || [is_block_sink $inst]} {
                lappend sinks $iterm
            }
        }
        if {[llength $buffers] && [llength $sinks]} {
            foreach iterm $sinks {
                set inst [$iterm getInst]
                lassign [location $iterm] x y
                set name "clkalign_leaf_[incr counter]"
                set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $leaf_master] $name]
                set new_net [odb::dbNet_create $block "${name}_net"]
                $new_net setSigType CLOCK
                $buffer setLocation $x $y
                $buffer setPlacementStatus PLACED
                $iterm disconnect
                $iterm connect $new_net
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $new_net
                lappend buffers $buffer
            }
            set sinks {}
        }
        set driver [$net getFirstOutput]
        dict set nets [$net getName] [list $net $domain [expr {[llength $sinks] > 0}] $driver]
        if {[llength $sinks] && $driver ne "NULL" && [is_buffer [$driver getInst]]} {
            set inst [$driver getInst]
            dict set units [$inst getName] [list leaf [$inst findITerm A] $domain]
        }
        foreach buffer $buffers {
            lappend pending [list [output_net $buffer] $domain]
        }
    }
}

# Sinks below a branch
proc ::clock_align::unit_sinks {iterm} {
    variable fixed_insertion
    set inst [$iterm getInst]
    set found {}
    set pending [list [output_net $inst]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set load_inst [$load getInst]
            if {[is_buffer $load_inst] && [output_net $load_inst] ne "NULL"} {
                lappend pending [output_net $load_inst]
            } elseif {[is_block_sink $load_inst]} {
                set offset 0.0
                if {[dict exists $fixed_insertion [$load_inst getName]]} {
                    set offset [dict get $fixed_insertion [$load_inst getName]]
                }
                lappend found [list $load $offset]
            } elseif {[[$load_inst getMaster] isSequential] && ![is_gate $load_inst]} {
                lappend found [list $load 0.0]
            }
        }
    }
    return $found
}

# ==============================================================================
# Leaf split
# ==============================================================================

# A leaf over the slew limit is split in two along its longer side, because some
# of the builder's leaves in the input stage are too long once routed.
proc ::clock_align::split_leaves {root_net limit_ps} {
    variable units
    variable counter
    walk $root_net
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set split 0
    dict for {name entry} $units {
        lassign $entry kind iterm domain
        if {$kind ne "leaf"} continue
        set buffer [$iterm getInst]
        set net [output_net $buffer]
        set sinks {}
        set worst 0.0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set slew [get_property [get_pins [$load getName]] slew_max]
            set worst [expr {max($worst, $slew)}]
            lappend sinks [list $load {*}[location $load]]
        }
        if {$worst <= $limit_ps || [llength $sinks] < 2} continue

        # Halves along the longer side
        set xs [lmap sink $sinks {lindex $sink 1}]
        set ys [lmap sink $sinks {lindex $sink 2}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
        set sinks [lsort -integer -index $axis $sinks]
        set half [expr {[llength $sinks] / 2}]
        set moved [lrange $sinks $half end]
        set kept [lrange $sinks 0 [expr {$half - 1}]]

        # Buffer copy for one half
        set copy_name "clkalign_split_[incr counter]"
        set copy [odb::dbInst_create $block [$buffer getMaster] $copy_name]
        set copy_net [odb::dbNet_create $block "${copy_name}_net"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect [$iterm getNet]
        [$copy findITerm Y] connect $copy_net
        foreach sink $moved {
            set load [lindex $sink 0]
            $load disconnect
            $load connect $copy_net
        }
        foreach {target group} [list $copy $moved $buffer $kept] {
            set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
            $target setLocation $x $y
            $target setPlacementStatus PLACED
        }
        incr split
    }
    return $split
}

# A tap over the slew limit is split too, with its far half on a copy of its
# driver, because the tree builder does not repair a tap once branches move onto
# it.
proc ::clock_align::split_taps {root_net limit_ps} {
    variable nets
    variable counter
    walk $root_net
    sta::worst_slack_cmd max
    set block [ord::get_db_block]
    set split 0
    dict for {name entry} $nets {
        lassign $entry net domain drives_sinks driver
        if {$drives_sinks || $driver eq "NULL"} continue
        set buffer [$driver getInst]
        if {![is_buffer $buffer]} continue
        set input [[$buffer findITerm A] getNet]
        if {$input eq "NULL"} continue
        set loads {}
        set worst 0.0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set pin [get_pins -quiet [$load getName]]
            if {$pin eq ""} continue
            set worst [expr {max($worst, [get_property $pin slew_max])}]
            lappend loads [list $load {*}[location $load]]
        }
        if {$worst <= $limit_ps || [llength $loads] < 2} continue

        # Far half of the loads
        lassign [location $driver] dx dy
        set loads [lsort -integer -index 3 [lmap load $loads {
            list {*}$load [expr {abs([lindex $load 1] - $dx) + abs([lindex $load 2] - $dy)}]
        }]]
        set half [expr {[llength $loads] / 2}]
        set moved [lrange $loads $half end]

        # Driver copy, far half
        set copy_name "clkalign_tapsplit_[incr counter]"
        set copy [odb::dbInst_create $block [$buffer getMaster] $copy_name]
        set copy_net [odb::dbNet_create $block "${copy_name}_net"]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $input
        [$copy findITerm Y] connect $copy_net
        foreach load $moved {
            set iterm [lindex $load 0]
            $iterm disconnect
            $iterm connect $copy_net
        }
        set x [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 1}]] / double([llength $moved]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $moved {lindex $load 2}]] / double([llength $moved]))}]
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        puts [format "  tap %-34s %5.1f ps, %d of %d loads to %s" $name $worst [llength $moved] [llength $loads] $copy_name]
        incr split
    }
    return $split
}

# Slow clock pins, worst first
proc ::clock_align::slow_pins {limit_ps} {
    sta::worst_slack_cmd max
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set pin [get_pins -quiet [$iterm getName]]
            if {$pin eq ""} continue
            set slew [get_property $pin slew_max]
            if {$slew > $limit_ps} {
                lappend found [list [$iterm getName] $slew]
            }
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

# ==============================================================================
# One pass
# ==============================================================================

# Unloaded buffers, up the tree
proc ::clock_align::sweep {} {
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![is_buffer $inst]} continue
            set net [output_net $inst]
            if {$net eq "NULL"} continue
            if {![dict exists $::clock_align::nets [$net getName]] && ![string match clkalign* [$inst getName]]} continue
            set loads [llength [$net getBTerms]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed
                set again 1
            }
        }
    }
    return $removed
}

# Delay chain of a branch
proc ::clock_align::own_chain {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {![string match clkalign_delay* [$inst getName]]} break
        lappend chain $inst
        set net [[$inst findITerm A] getNet]
    }
    return $chain
}

# Delay buffers at a pin
proc ::clock_align::insert_delays {iterm count} {
    variable delay_master
    variable counter
    set block [ord::get_db_block]
    lassign [location $iterm] x y
    set net [$iterm getNet]
    for {set i 0} {$i < $count} {incr i} {
        set name "clkalign_delay_[incr counter]"
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
        set new_net [odb::dbNet_create $block "${name}_net"]
        $new_net setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $new_net
        set net $new_net
    }
    $iterm disconnect
    $iterm connect $net
}

# Mean sink arrival per branch
proc ::clock_align::measure_units {} {
    variable units
    # Slack query updates arrivals
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set measured {}
    dict for {name entry} $units {
        lassign $entry kind iterm domain
        set input [arrival $iterm]
        set times {}
        foreach sink [unit_sinks $iterm] {
            lassign $sink pin offset
            set t [arrival $pin]
            if {$t ne ""} {
                lappend times [expr {$t + $offset}]
            }
        }
        if {![llength $times] || $input eq ""} {
            continue
        }
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set below [expr {$mean - $input}]
        dict set measured $name [list $kind $iterm $domain $input $below $mean [llength $times]]
    }
    return $measured
}

# Tap nets
proc ::clock_align::taps {} {
    variable nets
    variable units
    set outputs {}
    dict for {name entry} $units {
        lassign $entry kind iterm
        if {$kind eq "leaf"} {
            dict set outputs [[output_net [$iterm getInst]] getName] 1
        }
    }
    set found {}
    dict for {name entry} $nets {
        lassign $entry net domain drives_sinks driver
        if {$drives_sinks || [dict exists $outputs $name]} continue
        if {[string match clkalign_delay* $name]} continue
        if {$driver eq "NULL"} {
            set time 0.0
            set points {}
        } else {
            set time [arrival $driver]
            if {$time eq ""} continue
            set points [list [location $driver]]
        }
        foreach iterm [$net getITerms] {
            lappend points [location $iterm]
        }
        foreach bterm [$net getBTerms] {
            foreach pin [$bterm getBPins] {
                set box [$pin getBBox]
                lappend points [list [$box xMin] [$box yMin]]
            }
        }
        lappend found [list $net $domain $time $points]
    }
    return $found
}

proc ::clock_align::distance {points x y} {
    set best 1e12
    foreach point $points {
        lassign $point px py
        set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
    }
    return $best
}

# Alignment pass toward a target
proc ::clock_align::pass {root_net target} {
    walk $root_net
    variable floor_margin_ps
    variable reach_um
    variable delay_ps
    variable tolerance_ps
    variable max_delays
    set reach [ord::microns_to_dbu $reach_um]
    set measured [measure_units]
    set taps [taps]

    # Earliest reachable arrival per branch
    set choices {}
    set floor 0
    set binding ""
    dict for {name entry} $measured {
        lassign $entry kind iterm domain input below mean count
        lassign [location $iterm] x y
        set candidates {}
        # Taps up the root path
        set path {}
        set net [$iterm getNet]
        while {$net ne "NULL"} {
            lappend path [$net getName]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} break
            set up [[$driver getInst] findITerm A]
            if {$up eq "NULL" || ![is_buffer [$driver getInst]]} break
            set net [$up getNet]
        }
        foreach tap $taps {
            lassign $tap net tap_domain time points
            if {$tap_domain ne $domain || [$net getName] ni $path} continue
            if {$net eq [$iterm getNet]} {
                lappend candidates [list $net $time 0]
                continue
            }
            set d [distance $points $x $y]
            if {$d > $reach} continue
            lappend candidates [list $net $time $d]
        }
        if {![llength $candidates]} {
            puts "  no tap within reach of $name"
            continue
        }
        set earliest [lindex [lsort -real -index 1 $candidates] 0 1]
        if {$domain eq "root" && $earliest + $below > $floor} {
            set floor [expr {$earliest + $below}]
            set binding $name
        }
        dict set choices $name $candidates
    }
    # The target is floor_margin_ps above the earliest arrival that every
    # ungated branch can reach, or the given one if that is later. The margin is
    # kept because branches moved up load their taps.
    puts [format "  earliest common arrival %.1f ps, bound by %s" $floor $binding]
    if {$target eq "" || $target < $floor + $floor_margin_ps} {
        set target [expr {$floor + $floor_margin_ps}]
    }

    # Gated leaves to group mean
    set group_sum {}
    dict for {name entry} $measured {
        lassign $entry kind iterm domain input below mean count
        if {$domain ne "root"} {
            dict lappend group_sum $domain $mean
        }
    }
    set moved 0
    set delays 0
    set removed_delays 0
    set errors {}

    # Branches toward their goal
    dict for {name candidates} $choices {
        lassign [dict get $measured $name] kind iterm domain input below mean count
        set goal $target
        if {$domain ne "root"} {
            set means [dict get $group_sum $domain]
            set goal [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
        } else {
            lappend errors [list [expr {$mean - $target}] $name]
        }
        set error [expr {$mean - $goal}]
        if {abs($error) <= $tolerance_ps} continue
        set chain [own_chain $iterm]
        set count [llength $chain]
        set per $delay_ps
        if {$count} {
            set top [arrival [[lindex $chain end] findITerm A]]
            if {$top ne "" && $input ne ""} {
                set per [expr {max(8.0, ($input - $top) / $count)}]
            }
        }
        if {$error > 0 && $count} {
            # Late behind its own chain
            set drop [expr {min($count, max(1, int(floor($error / $per + 0.5))))}]
            set above [[[lindex $chain [expr {$drop - 1}]] findITerm A] getNet]
            $iterm disconnect
            $iterm connect $above
            incr removed_delays $drop
        } elseif {$error > 0} {
            # Late, onto an earlier tap
            set want [expr {$input - $error}]
            set best ""
            foreach candidate [lsort -real -index 1 $candidates] {
                lassign $candidate net time d
                if {$time <= $want + $tolerance_ps / 2} {
                    set best $candidate
                }
            }
            if {$best eq ""} {
                set best [lindex [lsort -real -index 1 $candidates] 0]
            }
            lassign $best net time d
            if {$net ne [$iterm getNet]} {
                $iterm disconnect
                $iterm connect $net
                incr moved
                set add [expr {min(int(floor(($want - $time) / $delay_ps + 0.5)), $max_delays)}]
                if {$add > 0} {
                    insert_delays $iterm $add
                    incr delays $add
                }
            }
        } else {
            # Early, more delay
            set add [expr {min(max(1, int(floor(-$error / $per + 0.5))), $max_delays)}]
            insert_delays $iterm $add
            incr delays $add
        }
    }
    set errors [lsort -real -index 0 $errors]
    puts [format "  before: %d branches, from %+.1f ps (%s) to %+.1f ps (%s) about %.1f ps" \
        [llength $errors] [lindex $errors 0 0] [lindex $errors 0 1] [lindex $errors end 0] [lindex $errors end 1] $target]
    set removed [sweep]
    puts "  moved $moved branches, inserted $delays delay buffers, took $removed_delays off chains, removed $removed buffers"
    return $target
}

# Gates and far-off leaves
proc ::clock_align::report {root_net target} {
    walk $root_net
    set measured [measure_units]
    set rows {}
    dict for {name entry} $measured {
        lassign $entry kind iterm domain input below mean count
        lappend rows [list $name $kind $domain $input $below $mean $count]
    }
    set worst 0
    foreach row [lsort -real -index 5 $rows] {
        lassign $row name kind domain input below mean count
        if {$kind ne "leaf" || abs($mean - $target) > 30.0} {
            puts [format "  %-5s %-46s input %6.1f below %6.1f sinks %6.1f (%+6.1f) n %d" \
                $kind $name $input $below $mean [expr {$mean - $target}] $count]
        }
        set worst [expr {max($worst, abs($mean - $target))}]
    }
    set means [lsort -real [lmap row $rows {lindex $row 5}]]
    puts [format "  %d branches, sink means from %.1f to %.1f ps, worst %.1f ps from %.1f" \
        [llength $rows] [lindex $means 0] [lindex $means end] $worst $target]
}
