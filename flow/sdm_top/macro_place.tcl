# ------------------------------------------------------------------------------
# macro_place.tcl    Tile rows and table band placement
# ------------------------------------------------------------------------------

set block [ord::get_db_block]

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        utl::error FLW 902 "No instance of $master_name."
    }
    return $found
}

proc snap {value grid} {
    return [expr {$grid * round($value / $grid)}]
}

# A block is moved so that its signal pins lie on their layers' tracks. Mirrored
# copies need this, because their pins are offset by the block's size instead of
# its origin.
proc snap_pins_to_tracks {inst} {
    set block [ord::get_db_block]
    set moved {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set layer [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry]
        set layer [[lindex $layer 0] getTechLayer]
        set direction [$layer getDirection]
        if {$direction in $moved} continue
        set grid [$block findTrackGrid $layer]
        if {$direction eq "VERTICAL"} {
            set center [expr {([$box xMin] + [$box xMax]) / 2}]
            set origin [lindex [$grid getGridPatternX 0] 0]
            set step   [lindex [$grid getGridPatternX 0] 2]
        } else {
            set center [expr {([$box yMin] + [$box yMax]) / 2}]
            set origin [lindex [$grid getGridPatternY 0] 0]
            set step   [lindex [$grid getGridPatternY 0] 2]
        }
        set offset [expr {($center - $origin) % $step}]
        if {$offset > $step / 2} {
            set offset [expr {$offset - $step}]
        }
        set location [$inst getLocation]
        if {$direction eq "VERTICAL"} {
            $inst setLocation [expr {[lindex $location 0] - $offset}] [lindex $location 1]
        } else {
            $inst setLocation [lindex $location 0] [expr {[lindex $location 1] - $offset}]
        }
        lappend moved $direction
    }
}

# Place, snap and lock
proc place_block {inst x y orientation} {
    $inst setOrient $orientation
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    snap_pins_to_tracks $inst
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    puts [format "  %-40s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] $orientation \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# ==============================================================================
# Outline by query
# ==============================================================================

set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_x1 [ord::dbu_to_microns [$core xMax]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

set tiles           [instances_of sdm_tile]
set index_tables    [instances_of fakeram_256x128]
set neighbor_tables [instances_of fakeram7_256x256]

set tile_master [[lindex $tiles 0] getMaster]
set tile_width  [ord::dbu_to_microns [$tile_master getWidth]]
set tile_height [ord::dbu_to_microns [$tile_master getHeight]]

set index_master    [[lindex $index_tables 0] getMaster]
set neighbor_master [[lindex $neighbor_tables 0] getMaster]
set index_width     [ord::dbu_to_microns [$index_master getWidth]]
set neighbor_width  [ord::dbu_to_microns [$neighbor_master getWidth]]
set table_height    [ord::dbu_to_microns [$index_master getHeight]]

set lanes   [llength $index_tables]
set channel [expr {double($::env(TILE_CHANNEL))}]
set halo    [expr {double($::env(MACRO_HALO))}]
set grid    0.192

# ==============================================================================
# Tile rows
# ==============================================================================

# North tiles (R0) and south tiles (MX) both turn their pin edge to the table
# band. The pitch rounds down to the placement grid, so that no channel grows
# beyond its width.
set pitch       [expr {$grid * floor(($tile_width + $channel) / $grid)}]
set row_width   [expr {$lanes * $tile_width + ($lanes - 1) * ($pitch - $tile_width)}]
set west_margin [expr {(($core_x1 - $core_x0) - $row_width) / 2}]
set row_x0      [snap [expr {$core_x0 + $west_margin}] $grid]
set north_y     [expr {$grid * floor(($core_y1 - $tile_height) / $grid)}]
set south_y     [expr {$grid * ceil($core_y0 / $grid)}]
set band_y0     [expr {$south_y + $tile_height}]
set band_y1     $north_y

# Even tiles north, odd south
puts "Tile rows"
foreach inst $tiles {
    regexp {u_tile(\d+)} [$inst getName] -> number
    set lane [expr {$number / 2}]
    set x [expr {$row_x0 + $lane * $pitch}]
    if {$number % 2 == 0} {
        place_block $inst $x $north_y R0
    } else {
        place_block $inst $x $south_y MX
    }
}

# ==============================================================================
# Table band
# ==============================================================================

# Table pairs back to back
set table_pair    [expr {$index_width + $neighbor_width + 2 * $halo}]
set band_pitch    [expr {max($pitch, $table_pair + $::env(TABLE_CHANNEL))}]
set logic_channel [expr {$band_pitch - $table_pair}]
set band_middle   [expr {$row_x0 + $row_width / 2 - $tile_width / 4}]
set table_y       [snap [expr {($band_y0 + $band_y1 - $table_height) / 2}] $grid]

# Band within the core
set band_west [expr {$band_middle - ($lanes - 1) / 2.0 * $band_pitch - $logic_channel / 2 - $index_width}]
set band_east [expr {$band_middle + ($lanes - 1) / 2.0 * $band_pitch + $logic_channel / 2 + $neighbor_width}]
if {$band_west < $core_x0 + $halo || $band_east > $core_x1 - $halo} {
    utl::error FLW 903 "Table band from [format %.2f $band_west] to [format %.2f $band_east] um leaves the core."
}

# Tables by lane
puts "Table band"
foreach inst [concat $index_tables $neighbor_tables] {
    regexp {u_lane(\d+)} [$inst getName] -> lane
    set center [expr {$band_middle + ($lane - ($lanes - 1) / 2.0) * $band_pitch}]
    if {[[$inst getMaster] getName] eq [$index_master getName]} {
        place_block $inst [snap [expr {$center - $logic_channel / 2 - $index_width}] $grid] $table_y MY
    } else {
        place_block $inst [snap [expr {$center + $logic_channel / 2}] $grid] $table_y R0
    }
}

puts [format "Tile pitch %.3f um, channel %.3f um, west margin %.3f um" \
    $pitch [expr {$pitch - $tile_width}] [expr {$row_x0 - $core_x0}]]
puts [format "Band pitch %.3f um, logic channel %.3f um with halos" $band_pitch $logic_channel]
puts [format "Band %.3f to %.3f um, tables at %.3f um" $band_y0 $band_y1 $table_y]
