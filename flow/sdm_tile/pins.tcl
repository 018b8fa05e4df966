# ------------------------------------------------------------------------------
# pins.tcl    Tile pins on the south edge, grouped by function
# ------------------------------------------------------------------------------

# Edge length, middle and gap
set block  [ord::get_db_block]
set side   [ord::dbu_to_microns [[$block getDieArea] dx]]
set middle [expr {$side / 2.0}]
set gap    1.0

proc ordered_ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set bus [lmap port [get_ports $pattern] { get_full_name $port }]
        lappend names {*}[lsort -dictionary $bus]
    }
    return $names
}

# Even spread over [start, end]
proc place_row {names start end} {
    set offset 0.012
    set pitch  0.048
    set step   [expr {($end - $start) / [llength $names]}]
    set index  0
    foreach name $names {
        set x [expr {$start + ($index + 0.5) * $step}]
        set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer M5 -location [list $x 0] \
            -pin_size {0.024 0.192} -force_to_die_boundary
        incr index
    }
}

# Neighbor rows, west half
set west [ordered_ports {in_neighbors[*]}]
place_row $west $gap [expr {$middle - $gap}]

# Clock pin at the middle
place_row {clk} [expr {$middle - 0.024}] [expr {$middle + 0.024}]

# Other inputs, then outputs, east half
set east [ordered_ports {in_valid in_label[*] in_residual[*] rst scan_en scan_in[*] scale[*] out_valid out_llr[*] scan_out[*]}]
place_row $east [expr {$middle + $gap}] [expr {$side - $gap}]
