# ------------------------------------------------------------------------------
# port_align.tcl    Port register clock arrivals on the routed top
# ------------------------------------------------------------------------------

namespace eval ::port_align {
    # The target is 6 ps inside the specification's 30 ps limit on the offset
    # from the mean clk arrival, to leave room for the route that follows.
    variable target_ps   24.0
    variable max_changes 24
    variable sizes       {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    variable max_delays  6
    variable delay_master BUFx2_ASAP7_75t_L
    variable counter     0
    variable latest_ps   555.0
    variable latest_register {}
    variable envelope    {}
    variable start_envelope {}
    variable registers   {}
    variable excluded    {}
    variable bias        {}
}

# Trials are timed on estimates, with each clk pin corrected by its starting
# difference from the loaded parasitics. A mix of estimates on the changed nets
# and routed parasitics around them would mispredict the changed leaf by far
# more than the target.
proc ::port_align::calibrate {} {
    variable bias
    set loaded [::clock_arrival::latencies [::clock_arrival::macros]]
    estimate_parasitics -placement
    set estimated [::clock_arrival::latencies [::clock_arrival::macros]]
    set bias {}
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $loaded clk] {
        if {![dict exists $estimated clk $pin]} continue
        dict for {corner time} $corners {
            if {![dict exists $estimated clk $pin $corner]} continue
            set difference [expr {$time - [dict get $estimated clk $pin $corner]}]
            dict set bias $pin $corner $difference
            set sum [expr {$sum + $difference}]
            incr count
        }
    }
    if {!$count} {
        utl::error FLW 943 "Port registers: no clk pin timed on both parasitics."
    }
    utl::report [format "Port registers: estimate calibrated at %d clk pins, mean correction %.1f ps" \
        [dict size $bias] [expr {$sum / $count * 1e12}]]
}

# Calibrated arrival
proc ::port_align::corrected {pin corner time} {
    variable bias
    if {[dict exists $bias $pin $corner]} {
        return [expr {$time + [dict get $bias $pin $corner]}]
    }
    return $time
}

# Registers below the divider's gate stay out of the clk mean and the port
# set, because the flow times them on clk and sign-off on axi_clk.
proc ::port_align::axi_sinks {} {
    set found {}
    set gate [get_cells -hierarchical -filter "ref_name =~ ICG*" *u_axi_clock_gate*]
    if {[llength $gate] != 1} {
        utl::error FLW 941 "Port registers: [llength $gate] divider clock gates found, 1 expected."
    }
    set pending [list [[sta::sta_to_db_inst $gate] findITerm GCLK]]
    set pending [list [[lindex $pending 0] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                dict set found [$inst getName] 1
            } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Port path registers
proc ::port_align::find_registers {} {
    variable registers
    variable excluded
    set excluded [axi_sinks]
    set inputs {}
    foreach port [all_inputs] {
        if {![regexp {^(clk|s_axi_.*)$} [get_full_name $port]]} {
            lappend inputs $port
        }
    }
    set outputs {}
    foreach port [all_outputs] {
        if {![regexp {^(s_axi_.*|axi_phase|axi_in_reset)$} [get_full_name $port]]} {
            lappend outputs $port
        }
    }
    set found {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set pin [get_property $path endpoint]
        if {[get_property $pin is_port]} continue
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 100] {
        set pin [get_property $path startpoint]
        if {[get_property $pin is_port]} continue
        dict set found [get_full_name [get_cells -of_objects $pin]] 1
    }
    set registers {}
    foreach name [dict keys $found] {
        set pin [get_pins -quiet $name/CLK]
        if {$pin eq "" || [dict exists $excluded [[sta::sta_to_db_inst [get_cells $name]] getName]]} continue
        lappend registers [list $name $pin]
    }
    return [llength $registers]
}

# Worst offset from the clk mean, as {offset_ps register corner excess}
proc ::port_align::worst {} {
    variable registers
    variable excluded
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    if {![dict exists $latencies clk]} {
        utl::error FLW 942 "Port registers: no clk latencies."
    }
    set sums {}
    set counts {}
    set earliest 1.0
    set latest 0.0
    dict for {pin corners} [dict get $latencies clk] {
        if {[dict exists $excluded [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
        dict for {corner time} $corners {
            set time [corrected $pin $corner $time]
            dict set corners $corner $time
            dict incr counts $corner
            dict set sums $corner [expr {[dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time}]
        }
        if {[dict exists $corners slow]} {
            set earliest [expr {min($earliest, [dict get $corners slow])}]
            if {[dict get $corners slow] > $latest} {
                set latest [dict get $corners slow]
                variable latest_register [get_full_name [$pin instance]]
            }
        }
    }
    variable envelope [list [expr {$earliest * 1e12}] [expr {$latest * 1e12}]]
    variable target_ps
    set worst {0.0 {} {}}
    set excess 0.0
    foreach entry $registers {
        lassign $entry register pin
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        if {![dict exists $times clk]} continue
        dict for {corner time} [dict get $times clk] {
            set time [corrected $pin $corner $time]
            set mean [expr {[dict get $sums $corner] / [dict get $counts $corner]}]
            set offset [expr {($time - $mean) * 1e12}]
            if {abs($offset) > abs([lindex $worst 0])} {
                set worst [list $offset $register $corner]
            }
            if {abs($offset) > $target_ps} {
                set excess [expr {$excess + (abs($offset) - $target_ps) ** 2}]
            }
        }
    }
    return [concat $worst $excess [list $envelope]]
}

# A trial is better when it lowers the worst offset by 0.5 ps, or keeps it and
# lowers the squared excess over the target, so that an early and a late branch
# near the same offset can both move. A trial that moves the earliest or latest
# clk register of the top by more than 1 ps is rejected, because a slowed tap
# could push the latest register past the insertion limit and a chain's last
# register far from the mean.
proc ::port_align::better {trial reference} {
    variable start_envelope
    lassign [lindex $trial 4] earliest latest
    if {$earliest < [lindex $start_envelope 0] - 1.0 || $latest > [lindex $start_envelope 1] + 1.0} {
        return 0
    }
    set trial_worst [expr {abs([lindex $trial 0])}]
    set reference_worst [expr {abs([lindex $reference 0])}]
    if {$trial_worst < $reference_worst - 0.5} {
        return 1
    }
    return [expr {$trial_worst <= $reference_worst + 0.1 && [lindex $trial 3] < [lindex $reference 3] - 1.0}]
}

# Driving cell of a pin
proc ::port_align::driver {pin} {
    foreach other [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
        return [get_cells -of_objects $other]
    }
    return ""
}

# Next buffer size
proc ::port_align::resized {master step} {
    variable sizes
    if {![regexp {^(BUFx\d+f?)_ASAP7_75t_([A-Z]+)$} $master -> size vt]} {
        return ""
    }
    set index [lsearch -exact $sizes $size]
    if {$index < 0} {
        return ""
    }
    set other [lindex $sizes [expr {$index + $step}]]
    if {$other eq "" || [get_lib_cells -quiet */${other}_ASAP7_75t_$vt] eq ""} {
        return ""
    }
    return ${other}_ASAP7_75t_$vt
}

# Changes as {kind instance data}. Only an early register's leaf is slowed,
# because a slower buffer above it delays every register behind the same tap.
proc ::port_align::candidates {register late} {
    variable max_delays
    set leaf [driver [get_pins $register/CLK]]
    if {$leaf eq "" || ![string match BUF* [get_property $leaf ref_name]]} {
        return {}
    }
    set chain [list $leaf]
    for {set level 0} {$level < 2} {incr level} {
        set up [driver [get_pins [get_full_name [lindex $chain end]]/A]]
        if {$up eq "" || ![string match BUF* [get_property $up ref_name]]} break
        lappend chain $up
    }
    set found {}
    foreach cell [expr {$late ? $chain : [lrange $chain 0 0]}] {
        foreach steps {1 2} {
            set other [get_property $cell ref_name]
            for {set step 0} {$step < $steps && $other ne ""} {incr step} {
                set other [resized $other [expr {$late ? 1 : -1}]]
            }
            if {$other ne ""} {
                lappend found [list resize $cell $other]
            }
        }
    }
    if {$late && [llength $chain] > 1} {
        # Leaf onto the upper net
        set upper [get_nets -of_objects [get_pins [get_full_name [lindex $chain 1]]/A]]
        for {set count 0} {$count <= $max_delays} {incr count} {
            lappend found [list reparent $leaf [list $upper $count]]
        }
    } elseif {!$late} {
        for {set count 1} {$count <= 3} {incr count} {
            lappend found [list reparent $leaf [list [get_nets -of_objects [get_pins [get_full_name $leaf]/A]] $count]]
        }
    }
    return $found
}

# The nets of each change are estimated again at once, because a net rewired
# through the database has no parasitics until the next repair command and times
# its sinks far too early. An undo needs the whole design estimated again,
# because its delays stay stale.
proc ::port_align::refresh {nets} {
    foreach net $nets {
        if {$net ne ""} {
            est::estimate_parasitic_net $net
        }
    }
}

proc ::port_align::cell_nets {cell} {
    return [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell]]
}

proc ::port_align::input_net {cell} {
    return [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/A]]
}

# Change with its undo
proc ::port_align::apply {change} {
    variable delay_master
    variable counter
    lassign $change kind cell data
    if {$kind eq "resize"} {
        set old [get_property $cell ref_name]
        replace_cell $cell $data
        refresh [cell_nets $cell]
        return [list resize $cell $old]
    }
    lassign $data net count
    set old_sta_net [input_net $cell]
    set block [ord::get_db_block]
    set input [[sta::sta_to_db_inst $cell] findITerm A]
    set old_net [$input getNet]
    set source [sta::sta_to_db_net $net]
    lassign [[sta::sta_to_db_inst $cell] getLocation] x y
    set created {}
    $input disconnect
    for {set i 0} {$i < $count} {incr i} {
        set name port_align_delay_[incr counter]
        while {[$block findInst $name] ne "NULL" || [$block findNet ${name}_net] ne "NULL"} {
            set name port_align_delay_[incr counter]
        }
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $delay_master] $name]
        set output [odb::dbNet_create $block ${name}_net]
        $output setSigType CLOCK
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $output
        set source $output
        lappend created $buffer $output
    }
    $input connect $source
    set touched [list $old_sta_net $net]
    foreach {buffer output} $created {
        lappend touched [get_nets -quiet -of_objects [get_pins -quiet [$buffer getName]/Y]]
    }
    refresh $touched
    return [list restore $cell [list $old_net $created]]
}

proc ::port_align::undo {change} {
    lassign $change kind cell data
    if {$kind eq "resize"} {
        replace_cell $cell $data
        estimate_parasitics -placement
        return
    }
    lassign $data old_net created
    set input [[sta::sta_to_db_inst $cell] findITerm A]
    $input disconnect
    $input connect $old_net
    foreach {buffer output} $created {
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
}

# Greedy alignment
proc ::port_align::run {} {
    variable target_ps
    variable max_changes
    variable start_envelope
    set kept 0
    calibrate
    set worst [worst]
    set start_envelope [lindex $worst 4]
    utl::report [format "Port registers: %d, worst %.1f ps at %s (%s), excess %.0f ps2" \
        [llength $::port_align::registers] {*}$worst]

    # Offsets toward the target
    while {abs([lindex $worst 0]) > $target_ps && $kept < $max_changes} {
        lassign $worst offset register corner excess
        set best ""
        set best_worst $worst
        foreach candidate [candidates $register [expr {$offset > 0}]] {
            set change [apply $candidate]
            set trial [worst]
            undo $change
            if {[better $trial $best_worst]} {
                set best $candidate
                set best_worst $trial
            }
        }
        if {$best eq ""} {
            utl::report [format "Port registers: no change improves %.1f ps at %s" $offset $register]
            break
        }
        apply $best
        incr kept
        set worst [worst]
        lassign $best kind cell data
        if {$kind eq "reparent"} {
            set data "from [get_full_name [lindex $data 0]] behind [lindex $data 1] delay buffers"
        }
        utl::report [format "Port registers: %s %s %s, worst now %.1f ps at %s (%s), excess %.0f ps2" \
            $kind [get_full_name $cell] $data {*}$worst]
    }

    # Latest register under latest_ps
    variable latest_ps
    variable latest_register
    set step 0
    while {[lindex $worst 4 1] > $latest_ps && $step < $max_changes} {
        incr step
        set best ""
        set best_worst $worst
        foreach candidate [candidates $latest_register 1] {
            set change [apply $candidate]
            set trial [worst]
            undo $change
            if {abs([lindex $trial 0]) <= max($target_ps + 4.0, abs([lindex $worst 0])) &&
                [lindex $trial 4 1] < [lindex $best_worst 4 1] - 0.5} {
                set best $candidate
                set best_worst $trial
            }
        }
        if {$best eq ""} {
            utl::report [format "Port registers: latest register %s at %.1f ps, no change helps" \
                $latest_register [lindex $worst 4 1]]
            break
        }
        apply $best
        incr kept
        set worst [worst]
        utl::report [format "Port registers: %s %s for the latest register, now %.1f ps" \
            [lindex $best 0] [get_full_name [lindex $best 1]] [lindex $worst 4 1]]
    }

    # Unloaded delay buffers removed
    set block [ord::get_db_block]
    set removed 0
    set again 1
    while {$again} {
        set again 0
        foreach inst [$block getInsts] {
            if {![string match port_align_delay_* [$inst getName]] && ![string match clkalign_delay_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL" && [llength [$output getITerms]] > 1} continue
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
            set again 1
        }
    }
    estimate_parasitics -placement
    utl::report "Port registers: $kept changes kept, $removed delay buffers without a load removed"
    return $kept
}
