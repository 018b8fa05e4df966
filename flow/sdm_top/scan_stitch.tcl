# ------------------------------------------------------------------------------
# scan_stitch.tcl    Top scan chains by location, tile chain check
# ------------------------------------------------------------------------------

set block       [ord::get_db_block]
set first_chain 32
set chains      8
set max_length  1000
set band        [expr {8 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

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

# Serpentine order by row band
proc serpentine {flops band upward} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set row_band [expr {$y / $band}]
        set along [expr {$row_band % 2 ? -$x : $x}]
        lappend keyed [list $inst $row_band $along]
    }
    set order [expr {$upward ? "-increasing" : "-decreasing"}]
    set ordered {}
    foreach entry [lsort -integer $order -index 1 [lsort -integer -index 2 $keyed]] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

# Net beyond a buffer chain
proc through_buffers {net direction} {
    while {1} {
        set next ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            if {$direction eq "forward" && [$iterm isInputSignal]} {
                set next [[$inst findITerm Y] getNet]
            } elseif {$direction eq "backward" && [$iterm isOutputSignal]} {
                set next [[$inst findITerm A] getNet]
            }
        }
        if {$next eq "" || $next eq "NULL"} {
            return $net
        }
        set net $next
    }
}

# ==============================================================================
# Top chains
# ==============================================================================

# Scan flops by x
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        lappend flops [list $inst $x $y]
    }
}
set flops [lsort -integer -index 1 $flops]
set per_chain [expr {([llength $flops] + $chains - 1) / $chains}]
if {$per_chain > $max_length} {
    utl::error FLW 921 "Top scan chains would hold $per_chain flops, over $max_length."
}

for {set chain 0} {$chain < $chains} {incr chain} {
    # West half up, east down
    set bit [expr {$first_chain + $chain}]
    set stripe [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set ordered [concat \
        [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band 1] \
        [serpentine [lrange $stripe $half end] $band 0]]

    # Input port and its buffer
    set in_bterm [$block findBTerm "scan_in\[$bit\]"]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block "scan_in\[$bit\]"]
        $in_bterm connect $in_net
    }
    set previous [odb::dbNet_create $block scan_in_${bit}_core]
    add_port_buffer $block $in_bterm $in_net $previous

    # The chain inverts at every stage, because SDFH has only QN.
    foreach inst $ordered {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # Tie cell to output buffer
    set out_bterm [$block findBTerm "scan_out\[$bit\]"]
    set out_net [$out_bterm getNet]
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
            if {![string match TIE* [[$driver getMaster] getName]]} {
                utl::error FLW 922 "scan_out\[$bit\] is driven by [$driver getName], not a tie cell."
            }
            odb::dbInst_destroy $driver
        }
    }
    add_port_buffer $block $out_bterm $previous $out_net

    # Chain end check
    set last [lindex $ordered end]
    if {[string match *sync_first* [$last getName]]} {
        utl::error FLW 923 "Chain $bit ends on a synchronizer's first stage."
    }
    utl::report "Scan chain $bit: [llength $ordered] flops, last [$last getName]"
}

# ==============================================================================
# Tile chains
# ==============================================================================

# Tile chains at bits 4t+i
set tile_chains 4
set broken 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdm_tile"} continue
    regexp {u_tile(\d+)$} [$inst getName] -> tile
    for {set i 0} {$i < $tile_chains} {incr i} {
        set bit [expr {$tile_chains * $tile + $i}]
        set in_net  [through_buffers [[$block findBTerm "scan_in\[$bit\]"] getNet] forward]
        set out_net [through_buffers [[$block findBTerm "scan_out\[$bit\]"] getNet] backward]
        if {[[$inst findITerm "scan_in\[$i\]"] getNet] ne $in_net} {
            utl::warn FLW 924 "[$inst getName] scan_in\[$i\] does not reach port bit $bit."
            incr broken
        }
        if {[[$inst findITerm "scan_out\[$i\]"] getNet] ne $out_net} {
            utl::warn FLW 925 "[$inst getName] scan_out\[$i\] does not reach port bit $bit."
            incr broken
        }
    }
}
if {$broken} {
    utl::error FLW 926 "$broken tile chain ends are not connected to their ports."
}
utl::report "Tile chains: every end reaches its port"
