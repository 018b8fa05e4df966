# ------------------------------------------------------------------------------
# pins.tcl    Port sides by interface
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] {
        lappend names [get_full_name $port]
    }
    return $names
}

# ==============================================================================
# Edges of the tile rows by query
# ==============================================================================

set die [$block getDieArea]
set die_x0 [ord::dbu_to_microns [$die xMin]]
set die_y0 [ord::dbu_to_microns [$die yMin]]
set die_x1 [ord::dbu_to_microns [$die xMax]]
set die_y1 [ord::dbu_to_microns [$die yMax]]

set band_y0 $die_y0
set band_y1 $die_y1
set south_edges {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sdm_tile"} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
        set band_y0 [expr {max($band_y0, [ord::dbu_to_microns [$box yMax]])}]
        lappend south_edges [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    } else {
        set band_y1 [expr {min($band_y1, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set south_edges [lsort -real -index 0 $south_edges]
set west_end [lindex $south_edges 0 0]

# ==============================================================================
# Clock and resets
# ==============================================================================

# Clock pin, southwest corner
set clock_layer [[[ord::get_db] getTech] findLayer $::env(IO_PLACER_V)]
set clock_width [ord::dbu_to_microns [$clock_layer getWidth]]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) \
    -location [list [expr {$die_x0 + 1.0}] $die_y0] \
    -pin_size [list $clock_width 0.4] -force_to_die_boundary

# Resets beside the clock
set_io_pin_constraint -pin_names [port_names {rst_n axi_rst_n}] \
    -region bottom:[expr {$die_x0 + 2.0}]-[expr {$die_x0 + 6.0}]

# ==============================================================================
# Data streams
# ==============================================================================

# Symbols west, LLRs east
set_io_pin_constraint -pin_names [port_names {sym_valid sym_data[*]}] \
    -region left:$band_y0-$band_y1
set_io_pin_constraint -pin_names [port_names {llr_valid llr_data[*]}] \
    -region right:$band_y0-$band_y1

# ==============================================================================
# AXI4-Lite
# ==============================================================================

# North edge, west margin
set_io_pin_constraint -pin_names [port_names {s_axi_* axi_phase axi_in_reset}] \
    -region top:$die_x0-$west_end

# ==============================================================================
# Test
# ==============================================================================

# Test mode and top chains
set top_chains {}
for {set bit 32} {$bit < 40} {incr bit} {
    lappend top_chains "scan_in\[$bit\]" "scan_out\[$bit\]"
}
set_io_pin_constraint -pin_names [concat [port_names test_mode] $top_chains] \
    -region bottom:[expr {$die_x0 + 6.0}]-[expr {$west_end - 10.0}]

# Scan enable enters in the middle channel of the south row, to keep it short to
# the farthest clock gate. It is the test enable of every gate, and their clock
# pins come early in the tree.
set middle [expr {[llength $south_edges] / 2}]
set_io_pin_constraint -pin_names scan_en \
    -region bottom:[lindex $south_edges [expr {$middle - 1}] 1]-[lindex $south_edges $middle 0]

# Tile behind a chain port
proc chain_tile {bterm} {
    set pending [list [$bterm getNet]]
    set visited {}
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $visited [$net getName]]} continue
        dict set visited [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master getName] eq "sdm_tile"} {
                return $inst
            }
            if {[$master isSequential] || [$master isBlock]} continue
            foreach other [$inst getITerms] {
                if {[$other getSigType] eq "SIGNAL" && [$other getNet] ne "NULL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return ""
}

# Chain ports by tile
set tile_chains {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit]} continue
    if {$bit >= 32} continue
    set tile [chain_tile $bterm]
    if {$tile eq ""} {
        utl::error FLW 902 "pins.tcl: [$bterm getName] reaches no tile"
    }
    dict lappend tile_chains [$tile getName] [$bterm getName]
}

# Each tile's chain ports leave beside its row, in the margin or channel west of
# its column. North tiles use the north edge, because their scan inputs have the
# worst setup of the block at SS when they cross the table band.
foreach {row edge} {MX bottom R0 top} {
    set columns {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sdm_tile" || [$inst getOrient] ne $row} continue
        set box [$inst getBBox]
        lappend columns [list [$inst getName] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    }
    set channel_start [expr {$west_end - 10.0}]
    foreach column [lsort -real -index 1 $columns] {
        lassign $column name x0 x1
        if {![dict exists $tile_chains $name]} {
            utl::error FLW 903 "pins.tcl: no scan port reaches $name"
        }
        set_io_pin_constraint -pin_names [dict get $tile_chains $name] -region $edge:$channel_start-$x0
        utl::report "pins.tcl: [llength [dict get $tile_chains $name]] scan ports of $name on the $edge edge, $channel_start to $x0 um"
        set channel_start $x1
    }
}
