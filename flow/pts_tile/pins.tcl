# pins by query
# chain ports on M4 at the west (in) and east (out) edges, a few microns above the south edge,
# bit for bit at the same height; the rest on M5 along the middle of the south edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]

# M4 tracks run at 0.012 + k * 0.048 um, M5 tracks at 0.012 + k * 0.048 um
set track 0.048
set track_offset 0.012
set chain_base 3.0
set chain_step [expr {5 * $track}]
set south_step [expr {5 * $track}]

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]
}

set chain_in [concat [port_names chain_in_data*] [port_names chain_in_tag*] [port_names chain_in_valid]]
set chain_out [concat [port_names chain_out_data*] [port_names chain_out_tag*] [port_names chain_out_valid]]
if {[llength $chain_in] != [llength $chain_out]} {
    error "pins: [llength $chain_in] chain inputs against [llength $chain_out] chain outputs"
}
set first [expr {round(($chain_base - $track_offset) / $track)}]
for {set i 0} {$i < [llength $chain_in]} {incr i} {
    set y [expr {$track_offset + ($first + 5 * $i) * $track}]
    place_pin -pin_name [lindex $chain_in $i] -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name [lindex $chain_out $i] -layer M4 -location [list $die_width $y] -force_to_die_boundary
}

# south edge, west to east: scan and control, broadcast, clock, partial sum
set south [concat \
    [port_names scan_in*] [port_names scan_en] [port_names tile_index*] [port_names rst_n] \
    [port_names bc_data*] [port_names bc_tag*] \
    [port_names bc_valid] [port_names bc_first] [port_names bc_last] [port_names bc_pass] \
    [port_names clk] \
    [port_names psum_valid] [port_names psum_data*] [port_names scan_out*]]
set placed [concat $chain_in $chain_out $south]
foreach port [get_ports *] {
    if {[get_full_name $port] ni $placed} {
        error "pins: port [get_full_name $port] has no place in the pin plan"
    }
}
set span [expr {([llength $south] - 1) * $south_step}]
set first [expr {round(($die_width / 2 - $span / 2 - $track_offset) / $track)}]
for {set i 0} {$i < [llength $south]} {incr i} {
    set x [expr {$track_offset + ($first + 5 * $i) * $track}]
    place_pin -pin_name [lindex $south $i] -layer M5 -location [list $x 0] -force_to_die_boundary
}
puts "pins: [llength $chain_in] chain pins on each side from y [expr {$track_offset + round(($chain_base - $track_offset) / $track) * $track}] um, [llength $south] south pins over $span um"
