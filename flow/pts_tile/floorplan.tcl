source $::env(PROJECT_FLOW_DIR)/scan_swap.tcl

# M6 band over the middle third of the tile height, kept for the top's buses
# The band is widened to whole M6 track pitches and by one more pitch at each end, since the tiles' M6
# tracks lie off the top's in a flipped row, and the top's band, which holds its own whole tracks, must
# lie inside this one.
set block [ord::get_db_block]
set die [$block getDieArea]
set m6 [[[ord::get_db] getTech] findLayer M6]
lassign [[$block findTrackGrid $m6] getGridY] first second
set pitch [expr {$second - $first}]
set edge [expr {$first - $pitch / 2}]
set height [expr {[$die yMax] - [$die yMin]}]
set band_low [expr {$edge + (([$die yMin] + $height / 3 - $edge) / $pitch - 1) * $pitch}]
set band_high [expr {$edge + (([$die yMin] + 2 * $height / 3 - $edge + $pitch - 1) / $pitch + 1) * $pitch}]
odb::dbObstruction_create $block $m6 [$die xMin] $band_low [$die xMax] $band_high
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts [format "band: M6 blockage from y %.3f to %.3f um, %d M6 pitches" [expr {$band_low / $dbu}] \
    [expr {$band_high / $dbu}] [expr {($band_high - $band_low) / $pitch}]]
