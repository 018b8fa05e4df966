# ------------------------------------------------------------------------------
# die_size.tcl    Die and core from block outlines and cells
# ------------------------------------------------------------------------------

# ==============================================================================
# Areas by query
# ==============================================================================

# Outline areas, halos excluded
set block_area 0.0
set cell_area 0.0
set block_count 0
set cell_count 0

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + $width * $height}]
        incr block_count
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
        incr cell_count
    }
}

# ==============================================================================
# Outline
# ==============================================================================

set utilization [expr {double($::env(TOP_UTILIZATION))}]
set ratio       [expr {double($::env(TOP_ASPECT_RATIO))}]
set margin      [expr {double($::env(CORE_MARGIN))}]

set core_area   [expr {($block_area + $cell_area) / $utilization}]
set core_height [expr {sqrt($core_area / $ratio)}]
set core_width  [expr {$ratio * $core_height}]

# Core sides round up to 2.16 um, a common multiple of the row height, the site
# width and the M4 and M5 track pitches.
set grid 2.16
set core_width  [expr {$grid * ceil($core_width / $grid - 1e-9)}]
set core_height [expr {$grid * ceil($core_height / $grid - 1e-9)}]
set width       [expr {$core_width + 2 * $margin}]
set height      [expr {$core_height + 2 * $margin}]

# ==============================================================================
# Check against the tile rows
# ==============================================================================

set tile [[ord::get_db] findMaster sdm_tile]
set tile_width  [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set row_width   [expr {4 * $tile_width + 3 * $::env(TILE_CHANNEL)}]
set band_height [expr {$height - 2 * $margin - 2 * $tile_height}]

if {$row_width > $width - 2 * $margin} {
    utl::error FLW 901 "Tile row of [format %.2f $row_width] um does not fit a die of [format %.2f $width] um."
}

puts "Die derivation"
puts [format "  blocks at their outlines  %6d  %10.1f um2" $block_count $block_area]
puts [format "  standard cells            %6d  %10.1f um2" $cell_count $cell_area]
puts [format "  core at %.0f%% utilization          %10.1f um2" [expr {100 * $utilization}] $core_area]
puts [format "  core                     %.2f x %.2f um" $core_width $core_height]
puts [format "  die                      %.2f x %.2f um, %.1f um2" $width $height [expr {$width * $height}]]
puts [format "  tile                     %.3f x %.3f um" $tile_width $tile_height]
puts [format "  tile row                 %.2f um" $row_width]
puts [format "  table band               %.2f um" $band_height]

# Die and core areas
set ::env(DIE_AREA)  "0 0 $width $height"
set ::env(CORE_AREA) "$margin $margin [expr {$width - $margin}] [expr {$height - $margin}]"
