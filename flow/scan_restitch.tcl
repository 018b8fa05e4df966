# ------------------------------------------------------------------------------
# scan_restitch.tcl    Scan chains by clock branch, lockup latches
# ------------------------------------------------------------------------------

# Each chain is reordered by leaf net once the tree is built, keeping its
# registers and both end points, because the stitch by location before the tree
# leaves consecutive registers on different leaves.

# Latch and search settings
namespace eval ::scan_restitch {
    variable latch_master    DLLx1_ASAP7_75t_L
    variable latch_cost_um   25.0
    variable port_weight     4
    variable sample_pairs    300
    variable improve_passes  4
    variable window          12
    variable counter         0
}

# Cell and pin queries
proc ::scan_restitch::master {inst} {
    return [[$inst getMaster] getName]
}

proc ::scan_restitch::is_scan_register {inst} {
    return [regexp {^SDF[HL]x} [master $inst]]
}

proc ::scan_restitch::is_buffer {inst} {
    return [regexp {^(BUF|HB)} [master $inst]]
}

proc ::scan_restitch::is_latch {inst} {
    return [regexp {^D[HL]Lx} [master $inst]]
}

proc ::scan_restitch::location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        lassign [[$iterm getInst] getLocation] x y
    }
    return [list $x $y]
}

proc ::scan_restitch::distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Rising clock arrival (ps)
proc ::scan_restitch::arrival {inst corner} {
    set pin [get_pins [$inst getName]/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    dict for {clock corners} $times {
        if {[dict exists $corners $corner]} {
            return [expr {[dict get $corners $corner] * 1e12}]
        }
    }
    utl::error FLW 941 "No $corner clock arrival at [$inst getName]/CLK."
}

# Fast-corner hold tolerance (ps)
proc ::scan_restitch::tolerance {launch capture_pin} {
    set ends [find_timing_paths -path_delay min -corner fast \
        -from [get_pins [$launch getName]/CLK] -to [get_pins [$capture_pin getName]]]
    if {![llength $ends]} {
        utl::error FLW 942 "No hold path from [$launch getName] to [$capture_pin getName]."
    }
    set slack [expr {[get_property [lindex $ends 0] slack] * 1.0}]
    set capture [$capture_pin getInst]
    set skew [expr {[arrival $capture fast] - [arrival $launch fast]}]
    return [expr {$slack + $skew}]
}

# ==============================================================================
# Chain trace
# ==============================================================================

# Chain walk from port to port
proc ::scan_restitch::trace {in_port out_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_port] getNet]
    set registers {}
    set buffers {}
    set first_net ""
    set exit_pin ""
    set end_pin ""
    set seen {}
    while {$end_pin eq ""} {
        if {[dict exists $seen [$net getName]]} {
            utl::error FLW 943 "Chain from $in_port loops at net [$net getName]."
        }
        dict set seen [$net getName] 1
        set next ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_port} {
                utl::error FLW 944 "Chain from $in_port reaches $out_port without a port buffer."
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_register $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend next [list register $inst]
            } elseif {[is_latch $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend next [list latch $inst]
            } elseif {[is_buffer $inst]} {
                set output [[$inst findITerm Y] getNet]
                if {$output eq "NULL"} continue
                foreach bterm [$output getBTerms] {
                    if {[$bterm getName] eq $out_port} {
                        lappend next [list end $iterm]
                    }
                }
                if {![llength [$output getBTerms]]} {
                    lappend next [list buffer $inst $iterm]
                }
            }
        }

        # Next step along the chain
        set choice {}
        foreach entry $next {
            lassign $entry kind object
            if {$kind eq "register" || $kind eq "end"
                || [reaches_chain [[$object findITerm [expr {$kind eq "latch" ? "Q" : "Y"}]] getNet] $out_port]} {
                lappend choice $entry
            }
        }
        if {[llength $choice] != 1} {
            utl::error FLW 945 "Chain from $in_port branches or ends at net [$net getName] ([llength $choice] ways on)."
        }
        lassign [lindex $choice 0] kind object pin
        if {[llength $registers] && $exit_pin eq "" && $kind in {buffer end}
            && $net eq [[[lindex $registers end] findITerm QN] getNet]} {
            set exit_pin [expr {$kind eq "buffer" ? $pin : $object}]
        }
        switch $kind {
            register {
                if {$first_net eq ""} {
                    set first_net $net
                }
                lappend registers $object
                set exit_pin ""
                set net [[$object findITerm QN] getNet]
            }
            latch {
                set net [[$object findITerm Q] getNet]
            }
            buffer {
                if {[llength $registers]} {
                    lappend buffers $object
                }
                set net [[$object findITerm Y] getNet]
            }
            end {
                set end_pin $object
            }
        }
    }
    return [list $first_net $registers $exit_pin $buffers]
}

# Chain reach through buffers
proc ::scan_restitch::reaches_chain {net out_port} {
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $out_port} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_register $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                return 1
            }
            if {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[is_latch $inst] && [[$iterm getMTerm] getName] eq "D"} {
                lappend pending [[$inst findITerm Q] getNet]
            }
        }
    }
    return 0
}

# Chain scan wire length (um)
proc ::scan_restitch::wire_length {first_net registers end_pin} {
    set total 0
    set source [location [$first_net getFirstOutput]]
    foreach inst $registers {
        set si [$inst findITerm SI]
        set driver [[$si getNet] getFirstOutput]
        if {[is_latch [$driver getInst]]} {
            set total [expr {$total + [distance $source [location [[$driver getInst] findITerm D]]]}]
            set source [location $driver]
        }
        set total [expr {$total + [distance $source [location $si]]}]
        set source [location [$inst findITerm QN]]
    }
    set total [expr {$total + [distance $source [location $end_pin]]}]
    return [ord::dbu_to_microns $total]
}

# ==============================================================================
# Order
# ==============================================================================

# Serpentine through a group
proc ::scan_restitch::serpentine {members axis} {
    set other [expr {3 - $axis}]
    set along  [lmap member $members {lindex $member $axis}]
    set across [lmap member $members {lindex $member $other}]
    set width  [expr {[tcl::mathfunc::max {*}$along] - [tcl::mathfunc::min {*}$along] + 1}]
    set height [expr {[tcl::mathfunc::max {*}$across] - [tcl::mathfunc::min {*}$across] + 1}]
    set row [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
    set band [expr {max($row, int(sqrt(double($width) * $height / [llength $members])))}]
    set low [tcl::mathfunc::min {*}$across]
    set keyed {}
    foreach member $members {
        set position [lindex $member $axis]
        set row_band [expr {([lindex $member $other] - $low) / $band}]
        lappend keyed [list $member $row_band [expr {$row_band % 2 ? -$position : $position}]]
    }
    return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# Path untangling (2-opt)
proc ::scan_restitch::untangle {path} {
    set count [llength $path]
    set xs [lmap member $path {lindex $member 1}]
    set ys [lmap member $path {lindex $member 2}]
    for {set pass 0} {$pass < 8} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count - 2} {incr i} {
            set ax [lindex $xs [expr {$i - 1}]]
            set ay [lindex $ys [expr {$i - 1}]]
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set bx [lindex $xs $i]
                set by [lindex $ys $i]
                set cx [lindex $xs $j]
                set cy [lindex $ys $j]
                set dx [lindex $xs [expr {$j + 1}]]
                set dy [lindex $ys [expr {$j + 1}]]
                set gain [expr {abs($ax - $bx) + abs($ay - $by) + abs($cx - $dx) + abs($cy - $dy)
                                - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
                if {$gain > 0} {
                    set path [concat [lrange $path 0 [expr {$i - 1}]] [lreverse [lrange $path $i $j]] \
                        [lrange $path [expr {$j + 1}] end]]
                    set xs [lmap member $path {lindex $member 1}]
                    set ys [lmap member $path {lindex $member 2}]
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }
    return $path
}

# Group ways {entry exit length order}
proc ::scan_restitch::group_ways {members} {
    set ways {}
    foreach axis {1 2} {
        set path [untangle [serpentine $members $axis]]
        set length 0
        for {set i 1} {$i < [llength $path]} {incr i} {
            set a [lindex $path [expr {$i - 1}]]
            set b [lindex $path $i]
            set length [expr {$length + abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
        }
        set head [lrange [lindex $path 0] 1 2]
        set tail [lrange [lindex $path end] 1 2]
        set order [lmap member $path {lindex $member 0}]
        lappend ways [list $head $tail $length $order] [list $tail $head $length [lreverse $order]]
    }
    return $ways
}

# Sequence cost by dynamic programming. The links to the two ports count four
# times, to keep the chain ends near the ports, whose budgets leave them about
# half a period.
proc ::scan_restitch::sequence_cost {sequence} {
    upvar #0 ::scan_restitch::plan_ways ways
    upvar #0 ::scan_restitch::plan_arrival arrival
    upvar #0 ::scan_restitch::plan_start start
    upvar #0 ::scan_restitch::plan_end end
    upvar #0 ::scan_restitch::plan_penalty penalty
    upvar #0 ::scan_restitch::plan_threshold threshold
    variable port_weight
    lassign $start x0 y0
    set costs {}
    set exits {}
    set previous ""
    set choices {}
    set first 1
    foreach group $sequence {
        set step 0
        if {$previous ne "" && $arrival($group) - $arrival($previous) > $threshold} {
            set step $penalty
        }
        set new_costs {}
        set picks {}
        foreach way $ways($group) {
            lassign $way entry exit length
            lassign $entry ex ey
            if {$first} {
                set best [expr {$port_weight * (abs($ex - $x0) + abs($ey - $y0))}]
                set pick 0
            } else {
                set best ""
                set index 0
                foreach cost $costs point $exits {
                    lassign $point px py
                    set total [expr {$cost + abs($ex - $px) + abs($ey - $py)}]
                    if {$best eq "" || $total < $best} {
                        set best $total
                        set pick $index
                    }
                    incr index
                }
            }
            lappend new_costs [expr {$best + $length + $step}]
            lappend picks $pick
        }
        lappend choices $picks
        set costs $new_costs
        set exits [lmap way $ways($group) {lindex $way 1}]
        set previous $group
        set first 0
    }
    lassign $end x1 y1
    set best ""
    set index 0
    foreach cost $costs point $exits {
        lassign $point px py
        set total [expr {$cost + $port_weight * (abs($x1 - $px) + abs($y1 - $py))}]
        if {$best eq "" || $total < $best} {
            set best $total
            set way $index
        }
        incr index
    }
    set picked {}
    for {set i [expr {[llength $choices] - 1}]} {$i >= 0} {incr i -1} {
        set picked [linsert $picked 0 $way]
        set way [lindex $choices $i $way]
    }
    return [list $best $picked]
}

# Register order of a chain
proc ::scan_restitch::plan {first_net registers end_pin threshold} {
    variable latch_cost_um
    variable improve_passes
    variable window
    array unset ::scan_restitch::plan_ways
    array unset ::scan_restitch::plan_arrival
    set ::scan_restitch::plan_start [location [$first_net getFirstOutput]]
    set ::scan_restitch::plan_end [location $end_pin]
    set ::scan_restitch::plan_penalty [ord::microns_to_dbu $latch_cost_um]
    set ::scan_restitch::plan_threshold $threshold

    set leaves {}
    set index 0
    foreach inst $registers {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        lassign [location [$inst findITerm SI]] x y
        dict lappend leaves $leaf [list $inst $x $y [arrival $inst slow] $index]
        incr index
    }
    set keyed {}
    set group 0
    dict for {leaf members} $leaves {
        set ::scan_restitch::plan_ways($group) [group_ways $members]
        set ::scan_restitch::plan_arrival($group) \
            [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 3}]] / [llength $members]}]
        lappend keyed [list $group [expr {[tcl::mathop::+ {*}[lmap member $members {lindex $member 4}]] / double([llength $members])}]]
        incr group
    }

    set sequence [lmap entry [lsort -real -index 1 $keyed] {lindex $entry 0}]
    set best [lindex [sequence_cost $sequence] 0]
    set count [llength $sequence]
    for {set pass 0} {$pass < $improve_passes} {incr pass} {
        set improved 0
        for {set i 0} {$i < $count} {incr i} {
            set low [expr {max(0, $i - $window)}]
            set high [expr {min($count - 1, $i + $window)}]
            for {set j $low} {$j <= $high} {incr j} {
                if {$i == $j} continue
                set moved [lindex $sequence $i]
                set trial [linsert [lreplace $sequence $i $i] $j $moved]
                set cost [lindex [sequence_cost $trial] 0]
                if {$cost < $best} {
                    set best $cost
                    set sequence $trial
                    set improved 1
                }
            }
            for {set j [expr {$i + 1}]} {$j <= $high} {incr j} {
                set trial [concat [lrange $sequence 0 [expr {$i - 1}]] \
                    [lreverse [lrange $sequence $i $j]] [lrange $sequence [expr {$j + 1}] end]]
                set cost [lindex [sequence_cost $trial] 0]
                if {$cost < $best} {
                    set best $cost
                    set sequence $trial
                    set improved 1
                }
            }
        }
        if {!$improved} break
    }

    set ordered {}
    foreach group $sequence way [lindex [sequence_cost $sequence] 1] {
        lappend ordered {*}[lindex $::scan_restitch::plan_ways($group) $way 3]
    }
    return [list $ordered $count]
}

# ==============================================================================
# Restitch
# ==============================================================================

# Chains as {in_port out_port}
proc ::scan_restitch::run {chains max_length} {
    variable latch_master
    variable sample_pairs
    variable counter
    set block [ord::get_db_block]
    set margin 0.0
    if {[info exists ::env(HOLD_SLACK_MARGIN)]} {
        set margin $::env(HOLD_SLACK_MARGIN)
    }

    # Latch master check
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $latch_master]} {
            utl::error FLW 946 "Lockup latch $latch_master matches DONT_USE_CELLS pattern $pattern."
        }
    }
    set latch_cell [[ord::get_db] findMaster $latch_master]
    if {$latch_cell eq "NULL"} {
        utl::error FLW 947 "Lockup latch $latch_master is not in the libraries."
    }

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min

    # Chains as stitched
    set traced {}
    set pairs {}
    foreach chain $chains {
        lassign $chain in_port out_port
        lassign [trace $in_port $out_port] first_net registers end_pin buffers
        if {[llength $registers] > $max_length} {
            utl::error FLW 948 "Chain $in_port holds [llength $registers] registers, over $max_length."
        }
        set before [wire_length $first_net $registers $end_pin]
        dict set traced $in_port [list $out_port $first_net $registers $end_pin $buffers $before]
        set previous ""
        foreach inst $registers {
            if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
                lappend pairs [list $previous $inst]
            }
            set previous $inst
        }
    }

    # Latch threshold from sampled pairs
    set step [expr {max(1, [llength $pairs] / $sample_pairs)}]
    set tolerances {}
    for {set i 0} {$i < [llength $pairs]} {incr i $step} {
        lassign [lindex $pairs $i] launch capture
        lappend tolerances [tolerance $launch [$capture findITerm SI]]
    }
    if {![llength $tolerances]} {
        utl::error FLW 949 "No shift path within one leaf to measure."
    }
    set tolerances [lsort -real $tolerances]
    set threshold [expr {[lindex $tolerances 0] - $margin}]
    utl::report [format "Scan restitch: hold tolerance within a leaf %.1f to %.1f ps over %d paths, latch threshold %.1f ps" \
        [lindex $tolerances 0] [lindex $tolerances end] [llength $tolerances] $threshold]

    # New order of every chain
    set orders {}
    foreach chain $chains {
        lassign $chain in_port out_port
        lassign [dict get $traced $in_port] out_port first_net registers end_pin buffers before
        lassign [plan $first_net $registers $end_pin $threshold] ordered group_count
        if {[lsort [lmap inst $ordered {$inst getName}]] ne [lsort [lmap inst $registers {$inst getName}]]} {
            utl::error FLW 950 "Chain $in_port lost or gained registers in its new order."
        }
        if {[string match *sync_first* [[lindex $ordered end] getName]]} {
            utl::error FLW 952 "Chain $in_port would end on a synchronizer's first stage."
        }
        dict set orders $in_port [list $ordered $group_count]
    }

    # Rewire in the new order
    dict for {in_port entry} $orders {
        lassign $entry ordered
        lassign [dict get $traced $in_port] out_port first_net registers end_pin buffers before
        set previous $first_net
        foreach inst $ordered {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        $end_pin disconnect
        $end_pin connect $previous
    }

    # Unloaded buffers on old links
    set removed 0
    dict for {in_port entry} $traced {
        foreach buffer [lreverse [lindex $entry 4]] {
            set output [[$buffer findITerm Y] getNet]
            set loads [llength [$output getBTerms]]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $output
                incr removed
            }
        }
    }

    # A crossing to a later leaf beyond both the threshold and its own tolerance
    # gets a lockup latch. The latch hangs on the launching leaf and is open
    # while that clock is low, so the capture register sees the value of the
    # previous edge half a period later.
    estimate_parasitics -placement
    sta::worst_slack_cmd min
    set latches {}
    dict for {in_port entry} $orders {
        lassign $entry ordered group_count
        set crossings 0
        set later 0
        set inserted 0
        set worst 0.0
        for {set i 1} {$i < [llength $ordered]} {incr i} {
            set launch [lindex $ordered [expr {$i - 1}]]
            set capture [lindex $ordered $i]
            if {[[$launch findITerm CLK] getNet] eq [[$capture findITerm CLK] getNet]} continue
            incr crossings
            set skew [expr {[arrival $capture slow] - [arrival $launch slow]}]
            if {$skew <= $threshold} continue
            incr later
            set own [expr {[tolerance $launch [$capture findITerm SI]] - $margin}]
            if {$skew <= $own} continue
            lappend latches [list $launch $capture]
            incr inserted
            set worst [expr {max($worst, $skew)}]
        }
        dict set orders $in_port [list $ordered $group_count $crossings $later $inserted $worst]
    }
    foreach pair $latches {
        lassign $pair launch capture
        set name "scan_lockup_[incr counter]"
        set latch [odb::dbInst_create $block $latch_cell $name]
        set net [odb::dbNet_create $block "${name}_q"]
        lassign [$launch getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
        [$latch findITerm D] connect [[$launch findITerm QN] getNet]
        [$latch findITerm Q] connect $net
        set si [$capture findITerm SI]
        $si disconnect
        $si connect $net
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement

    # Check and report
    set total_before 0.0
    set total_after 0.0
    utl::report [format "  %-14s %9s %7s %9s %6s %8s %9s %10s %10s" chain registers groups crossings later latches bridged "before um" "after um"]
    foreach chain $chains {
        lassign $chain in_port out_port
        lassign [dict get $traced $in_port] out_port first_net registers end_pin buffers before
        lassign [dict get $orders $in_port] ordered group_count crossings later inserted worst
        lassign [trace $in_port $out_port] new_first new_registers new_end
        if {$new_first ne $first_net || $new_end ne $end_pin
            || [lmap inst $new_registers {$inst getName}] ne [lmap inst $ordered {$inst getName}]} {
            utl::error FLW 951 "Chain $in_port does not trace as it was rewired."
        }
        set after [wire_length $new_first $new_registers $new_end]
        set total_before [expr {$total_before + $before}]
        set total_after [expr {$total_after + $after}]
        utl::report [format "  %-14s %9d %7d %9d %6d %8d %6.1f ps %10.1f %10.1f" $in_port [llength $ordered] \
            $group_count $crossings $later $inserted $worst $before $after]
    }
    utl::report [format "Scan restitch: %d lockup latches, %d buffers removed, scan wire %.1f um before, %.1f um after" \
        [llength $latches] $removed $total_before $total_after]
}
