source $::env(PROJECT_FLOW_DIR)/scan_swap.tcl

# M6 band over the middle third of the tile height, kept for the top's buses
set block [ord::get_db_block]
set die [$block getDieArea]
set band_low [expr {[$die yMin] + ([$die yMax] - [$die yMin]) / 3}]
set band_high [expr {[$die yMin] + 2 * ([$die yMax] - [$die yMin]) / 3}]
set m6 [[[ord::get_db] getTech] findLayer M6]
odb::dbObstruction_create $block $m6 [$die xMin] $band_low [$die xMax] $band_high
puts "band: M6 blockage from y [expr {$band_low / double([$block getDbUnitsPerMicron])}] to [expr {$band_high / double([$block getDbUnitsPerMicron])}] um"
