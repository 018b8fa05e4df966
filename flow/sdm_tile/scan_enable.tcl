# ------------------------------------------------------------------------------
# scan_enable.tcl    Scan enable buffer tree by location
# ------------------------------------------------------------------------------

# Buffer tree settings
namespace eval ::scan_enable {
    variable leaf_master   BUFx6f_ASAP7_75t_L
    variable branch_master BUFx12f_ASAP7_75t_L
    variable leaf_loads    16
    variable branch_loads  8
    variable root_loads    24
    variable gate_master   BUFx12f_ASAP7_75t_L
    variable gate_pattern  {^ICG}
    variable max_span_um   14.0
}

proc ::scan_enable::is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Bisection of sinks {object x y}
proc ::scan_enable::bisect {sinks max_count max_span} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set count [llength $sinks]
    set parts [expr {($count + $max_count - 1) / $max_count}]
    if {$parts <= 1} {
        if {$width + $height <= $max_span || $count == 1} {
            return [list $sinks]
        }
        set parts 2
    }
    set axis [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $axis $sinks]
    set cut [expr {int(round(double($count) * ($parts / 2) / $parts))}]
    return [concat [bisect [lrange $sorted 0 [expr {$cut - 1}]] $max_count $max_span] \
                   [bisect [lrange $sorted $cut end] $max_count $max_span]]
}

proc ::scan_enable::centroid {sinks} {
    set count [llength $sinks]
    set x [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 1}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap sink $sinks {lindex $sink 2}]] / $count}]
    return [list $x $y]
}

proc ::scan_enable::run {port} {
    variable leaf_master
    variable branch_master
    variable leaf_loads
    variable branch_loads
    variable root_loads
    variable gate_master
    variable gate_pattern
    variable max_span_um
    set block [ord::get_db_block]
    set db [ord::get_db]

    # Buffer master check
    foreach name [list $leaf_master $branch_master $gate_master] {
        if {[$db findMaster $name] eq "NULL"} {
            utl::error FLW 963 "Scan enable buffer $name is not in the libraries."
        }
        foreach pattern $::env(DONT_USE_CELLS) {
            if {[string match $pattern $name]} {
                utl::error FLW 964 "Scan enable buffer $name matches DONT_USE_CELLS pattern $pattern."
            }
        }
    }

    # Port buffer as the root
    set port_net [[$block findBTerm $port] getNet]
    set inputs {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1 || ![is_buffer [[lindex $inputs 0] getInst]]} {
        utl::error FLW 960 "Scan enable $port does not feed exactly one port buffer."
    }
    set port_buffer [[lindex $inputs 0] getInst]
    set root [[$port_buffer findITerm Y] getNet]

    # Present buffers and their pins
    set buffers {}
    set sinks {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[llength [$net getBTerms]] && $net ne $root} {
            utl::error FLW 961 "Scan enable tree reaches port [[lindex [$net getBTerms] 0] getName]."
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            } else {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [$inst getLocation] x y
                }
                lappend sinks [list $iterm $x $y]
            }
        }
    }
    if {![llength $sinks]} {
        utl::error FLW 962 "Scan enable $port feeds no pin."
    }

    # The tree that placement repair built is taken down. It buffers by fanout,
    # and the routed slew of its long nets at SE costs setup time that the
    # placement estimate does not see.
    set direct {}
    set placed {}
    foreach sink $sinks {
        set iterm [lindex $sink 0]
        $iterm disconnect
        if {[regexp $gate_pattern [[[$iterm getInst] getMaster] getName]]} {
            lappend direct $iterm
        } else {
            lappend placed $sink
        }
    }
    set sinks $placed
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    # Location groups from the pins up
    set level 0
    set max_count $leaf_loads
    set master [$db findMaster $leaf_master]
    set max_span [ord::microns_to_dbu $max_span_um]
    set half_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]
    set created 0
    utl::report [format "Scan enable %s: %d pins, %d of them on clock gates, %d buffers removed" $port \
        [expr {[llength $sinks] + [llength $direct]}] [llength $direct] [llength $buffers]]
    while {[llength $sinks] > $root_loads} {
        set groups [bisect $sinks $max_count $max_span]
        set next {}
        set index 0
        foreach group $groups {
            set name "scan_enable_${level}_$index"
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_y"]
            lassign [centroid $group] x y
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - $half_height}]
            $inst setPlacementStatus PLACED
            [$inst findITerm Y] connect $net
            foreach sink $group {
                [lindex $sink 0] connect $net
            }
            lappend next [list [$inst findITerm A] $x $y]
            incr index
        }
        set spans [lmap group $groups {
            set xs [lmap sink $group {lindex $sink 1}]
            set ys [lmap sink $group {lindex $sink 2}]
            expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
        }]
        utl::report [format "  level %d: %d buffers of %s, up to %d loads, half perimeter up to %.1f um" \
            $level [llength $groups] [$master getName] [tcl::mathfunc::max {*}[lmap group $groups {llength $group}]] \
            [ord::dbu_to_microns [tcl::mathfunc::max {*}$spans]]]
        incr created [llength $groups]
        set sinks $next
        set max_count $branch_loads
        set master [$db findMaster $branch_master]
        set max_span [expr {2 * $max_span}]
        incr level
    }
    foreach sink $sinks {
        [lindex $sink 0] connect $root
    }

    # The clock gates' SE pins get a separate buffer beside the port buffer. A
    # gate is clocked near the tree root, about 150 ps before the mean register,
    # which leaves its enable the least time of all.
    if {[llength $direct]} {
        set inst [odb::dbInst_create $block [$db findMaster $gate_master] scan_enable_gates]
        set net [odb::dbNet_create $block scan_enable_gates_y]
        lassign [$port_buffer getLocation] x y
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $port_net
        [$inst findITerm Y] connect $net
        foreach iterm $direct {
            $iterm connect $net
        }
        incr created
    }
    utl::report [format "  root %s: %d loads, clock gates: %d, %d buffers placed" [$root getName] \
        [llength $sinks] [llength $direct] $created]
    global_connect
}
