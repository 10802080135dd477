# pins by query, all on M4 within the spine's height
# west edge: clocks, resets, sample stream, markers, register port and test; east edge: result

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# the spine lies between the tile rows, at the middle of the die
set spine_low [expr {$::env(TOP_MARGIN_Y) + ($die_height - 2 * $::env(TOP_MARGIN_Y) - $::env(TOP_SPINE)) / 2}]
set spine_high [expr {$spine_low + $::env(TOP_SPINE)}]

proc port_names {pattern} {
    lsort -dictionary [lmap port [get_ports -quiet $pattern] { get_full_name $port }]
}

# M4 tracks run at 0.012 + k * 0.048 um
proc place_edge {ports x low high} {
    set track 0.048
    set track_offset 0.012
    set step [expr {int(($high - $low) / ([llength $ports] * $track)) * $track}]
    if {$step < 2 * $track} {
        error "pins: [llength $ports] pins do not fit between $low and $high um"
    }
    set span [expr {([llength $ports] - 1) * $step}]
    set first [expr {round(((($low + $high) - $span) / 2 - $track_offset) / $track)}]
    set y [expr {$track_offset + $first * $track}]
    foreach port $ports {
        place_pin -pin_name $port -layer M4 -location [list $x $y] -force_to_die_boundary
        set y [expr {$y + $step}]
    }
    puts [format "pins: %d pins at x %.3f um from y %.3f to %.3f um, step %.3f um" \
        [llength $ports] $x [expr {$y - $step - $span}] [expr {$y - $step}] $step]
}

# west, north to south so that the clocks and resets come first
set west [concat \
    [port_names scan_out*] [port_names scan_in*] [port_names scan_en] [port_names test_mode] \
    [port_names cfg_rdata*] [port_names cfg_ack] [port_names cfg_wdata*] [port_names cfg_addr*] \
    [port_names cfg_we] [port_names cfg_req] [port_names rst_cfg_n] [port_names clk_cfg] \
    [port_names mrk_*] [port_names smp_data*] [port_names smp_valid] [port_names rst_n] [port_names clk]]
set east [concat [port_names res_drop_pkt*] [port_names res_drop] [port_names res_pkt*] \
    [port_names res_metric*] [port_names res_hyp*] [port_names res_valid]]

foreach port [get_ports *] {
    if {[get_full_name $port] ni [concat $west $east]} {
        error "pins: port [get_full_name $port] has no place in the pin plan"
    }
}
place_edge $west 0 $spine_low $spine_high

# the result pins are packed at 12 M4 tracks about the spine's middle, so that the result registers,
# which stand at their pins, keep close to the compare that feeds them
set result_half [expr {[llength $east] * 12 * 0.048 / 2 + 0.001}]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
place_edge $east $die_width [expr {$spine_middle - $result_half}] [expr {$spine_middle + $result_half}]
