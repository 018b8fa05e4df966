# ------------------------------------------------------------------------------
# scan_stitch.tcl    Stitch the scan flops into chains by location
# ------------------------------------------------------------------------------

set block  [ord::get_db_block]
set chains [llength [get_ports {scan_in[*]}]]
set band   [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Scan ports are buffered here, because they had no load when buffer_ports ran.
proc add_port_buffer {block bterm input output} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set name   [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    set pin  [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] [$core yMin]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Net past the input buffer
proc core_side_net {block bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [$bterm getName]]
        $bterm connect $net
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[string match BUF* [$master getName]] && [$iterm isInputSignal]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    set core_net [odb::dbNet_create $block [string map {[ _ ] {}} [$bterm getName]]_core]
    add_port_buffer $block $bterm $net $core_net
    return $core_net
}

# Tie driver removal
proc remove_tie_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$iterm getInst]
        }
    }
}

# Tie removal with its net
proc remove_tie {net} {
    remove_tie_driver $net
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Vertical stripe per chain
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]

for {set chain 0} {$chain < $chains} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]

    # Serpentine in eight-row bands
    set keyed {}
    foreach flop $stripe {
        lassign $flop inst x y
        set row_band [expr {$y / $band}]
        set along [expr {$row_band % 2 ? -$x : $x}]
        lappend keyed [list $inst $row_band $along]
    }
    set ordered [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]

    # The chain inverts at every stage, because SDFH has only QN.
    set previous [core_side_net $block [$block findBTerm "scan_in\[$chain\]"]]
    foreach entry $ordered {
        set inst [lindex $entry 0]
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Last flop to scan_out
    set out_bterm [$block findBTerm "scan_out\[$chain\]"]
    set out_net   [$out_bterm getNet]
    set buffer    ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer ne ""} {
        set buffer_input [$buffer findITerm A]
        set tie_net [$buffer_input getNet]
        $buffer_input disconnect
        $buffer_input connect $previous
        remove_tie $tie_net
    } else {
        remove_tie_driver $out_net
        add_port_buffer $block $out_bterm $previous $out_net
    }

    utl::report "Scan chain $chain: [llength $ordered] flops"
}

# Supplies of the added cells are connected now. The flow connects them only in
# its final report, and the placement gate fails on an open supply pin.
global_connect
