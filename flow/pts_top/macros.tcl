global block tech dbu
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc um {value} {
    return [expr {round($value * $::dbu)}]
}

# track pattern of a layer as {offset pitch} in database units
proc track_pattern {layer direction} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer]]
    set lines [expr {$direction eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}

# moves a placed instance so that the centre of its first pin on a layer lies on that layer's tracks
proc snap_to_tracks {inst layer direction} {
    lassign [track_pattern $layer $direction] offset pitch
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set layers [lmap box [[lindex [$mterm getMPins] 0] getGeometry] { [$box getTechLayer] getName }]
        if {$layer ni $layers} continue
        set box [[$inst findITerm [$mterm getName]] getBBox]
        if {$direction eq "x"} {
            set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        } else {
            set centre [expr {([$box yMin] + [$box yMax]) / 2}]
        }
        set shift [expr {($offset - $centre) % $pitch}]
        if {$shift > $pitch / 2} {
            set shift [expr {$shift - $pitch}]
        }
        lassign [$inst getLocation] x y
        if {$direction eq "x"} {
            $inst setLocation [expr {$x + $shift}] $y
        } else {
            $inst setLocation $x [expr {$y + $shift}]
        }
        return
    }
    error "macros: [[$inst getMaster] getName] has no signal pin on $layer"
}

# moves a placed instance in x so that its signal pins on a layer lie halfway between two tracks
# of another layer
proc snap_between_tracks {inst pin_layer track_layer} {
    lassign [track_pattern $track_layer x] offset pitch
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set layers [lmap box [[lindex [$mterm getMPins] 0] getGeometry] { [$box getTechLayer] getName }]
        if {$pin_layer ni $layers} continue
        set box [[$inst findITerm [$mterm getName]] getBBox]
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
        set shift [expr {($offset + $pitch / 2 - $centre) % $pitch}]
        if {$shift > $pitch / 2} {
            set shift [expr {$shift - $pitch}]
        }
        set status [$inst getPlacementStatus]
        $inst setPlacementStatus PLACED
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + $shift}] $y
        $inst setPlacementStatus $status
        return
    }
    error "macros: [[$inst getMaster] getName] has no signal pin on $pin_layer"
}

proc place_block {inst x y orient layers} {
    $inst setOrient $orient
    $inst setLocation $x $y
    foreach {layer direction} $layers {
        snap_to_tracks $inst $layer $direction
    }
    $inst setPlacementStatus FIRM
    lassign [$inst getLocation] x y
    puts [format "macros: %s at (%.3f, %.3f) %s" [$inst getName] [expr {$x / double($::dbu)}] \
        [expr {$y / double($::dbu)}] $orient]
}

proc instances_of {master_name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

set channel [um $::env(TOP_CHANNEL)]
set spine [um $::env(TOP_SPINE)]
set margin_x [um $::env(TOP_MARGIN_X)]
set margin_y [um $::env(TOP_MARGIN_Y)]

# tiles
# tile i < 4 in the north row, column i, R0; tile i >= 4 in the south row, column 7 - i, R180,
# so that every south edge faces the spine
set tiles [instances_of pts_tile]
if {[llength $tiles] != 8} {
    error "macros: [llength $tiles] pts_tile instances, not 8"
}
set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set south_y [expr {[$die yMin] + $margin_y}]
set north_y [expr {$south_y + $tile_height + $spine}]
foreach inst $tiles {
    if {![regexp {tile\D*?(\d+)} [$inst getName] -> index]} {
        error "macros: no tile index in [$inst getName]"
    }
    if {$index < 4} {
        set column $index
        set y $north_y
        set orient R0
    } else {
        set column [expr {7 - $index}]
        set y $south_y
        set orient R180
    }
    set x [expr {[$die xMin] + $margin_x + $column * ($tile_width + $channel)}]
    place_block $inst $x $y $orient {M5 x M4 y}
}

# spine between the rows, as placed
set spine_low [expr {$south_y + $tile_height}]
set spine_high $north_y
foreach inst $tiles {
    set box [$inst getBBox]
    if {[$box yMin] < $spine_low && [$box yMax] > $spine_low - $tile_height / 2} {
        set spine_low [expr {max($spine_low, [$box yMax])}]
    }
    if {[$box yMin] > $spine_low} {
        set spine_high [expr {min($spine_high, [$box yMin])}]
    }
}

# SRAM pairs in the west part of the spine, bank A then bank B, Ga west and Gb east in each pair
# over an SRAM only M6 runs east and west, so no SRAM net should have to cross more than one macro:
# the pairs stand apart with the averaging and feeder logic between them, and every macro's pins
# face that logic, bank A's east and bank B's west; the outer macro's nets rise in the pair's
# channel and cross the inner macro on M6, the inner macro's nets go straight into the logic
# pair A starts a clearance east of the pins that the first column's tiles turn to the spine, whose
# routes would otherwise come down through its channel
set cluster_east [$die xMin]
set edge_tolerance [um 0.5]
foreach inst $tiles {
    set box [$inst getBBox]
    if {[$box xMin] > [$die xMin] + $margin_x + $tile_width / 2} continue
    set north [expr {[$box yMin] >= $spine_high}]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set pin [$iterm getBBox]
        if {$north ? abs([$pin yMin] - [$box yMin]) < $edge_tolerance : abs([$pin yMax] - [$box yMax]) < $edge_tolerance} {
            set cluster_east [expr {max($cluster_east, [$pin xMax])}]
        }
    }
}
set sram_start [expr {$cluster_east + [um $::env(TOP_SRAM_CLEARANCE)]}]
puts [format "macros: first column's spine pins end at x %.3f, pair A from x %.3f" \
    [expr {$cluster_east / double($dbu)}] [expr {$sram_start / double($dbu)}]]
set sram_channel [um $::env(TOP_SRAM_CHANNEL)]
set pair_gap [um $::env(TOP_SRAM_PAIR_GAP)]
set srams [instances_of fakeregfile_128x64]
if {[llength $srams] != 4} {
    error "macros: [llength $srams] fakeregfile_128x64 instances, not 4"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [$sram_master getWidth]
set sram_height [$sram_master getHeight]

# pin side of the master: west if its signal pins lie in the west half
set pin_x {}
foreach mterm [$sram_master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    lappend pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
}
set pins_west [expr {[tcl::mathfunc::max {*}$pin_x] < $sram_width / 2}]
set faces_east [expr {$pins_west ? "MY" : "R0"}]
set faces_west [expr {$pins_west ? "R0" : "MY"}]

set sram_y [expr {($spine_low + $spine_high - $sram_height) / 2}]
foreach inst $srams {
    if {![regexp {u_ram_([ab])_(ga|gb)} [$inst getName] -> bank span]} {
        error "macros: no bank in [$inst getName]"
    }
    set x [expr {$sram_start + ($bank eq "b" ? 2 * $sram_width + $sram_channel + $pair_gap : 0)}]
    if {$span eq "gb"} {
        set x [expr {$x + $sram_width + $sram_channel}]
    }
    place_block $inst $x $sram_y [expr {$bank eq "a" ? $faces_east : $faces_west}] {M4 y}

    # the pin column stands between two M5 tracks, so that the router reaches the pins on M4 from
    # the side: a V4 via dropped onto a pin puts its M4 enclosure within 24 nm of the ends of the
    # macro's M4 supply stripes, which broke spacing at every such pin
    snap_between_tracks $inst M4 M5
    lassign [$inst getLocation] x y
    puts [format "macros: %s pins between M5 tracks, at x %.3f" [$inst getName] [expr {$x / double($dbu)}]]
}

# M6 bands over the middle third of each tile row, across channels and margins, for signals and straps
# alike, widened to whole M6 track pitches so that each holds a third of the tracks over its row
set m6 [$tech findLayer M6]
lassign [track_pattern M6 y] first pitch
set edge [expr {$first - $pitch / 2}]
set rows {}
foreach inst $tiles {
    dict set rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
}
dict for {low high} $rows {
    set third [expr {($high - $low) / 3}]
    set band_low [expr {$edge + (($low + $third - $edge) / $pitch) * $pitch}]
    set band_high [expr {$edge + (($high - $third - $edge + $pitch - 1) / $pitch) * $pitch}]
    odb::dbObstruction_create $block $m6 [$die xMin] $band_low [$die xMax] $band_high
    puts [format "band: M6 blockage from y %.3f to %.3f um over the die width, %d M6 pitches" \
        [expr {$band_low / double($dbu)}] [expr {$band_high / double($dbu)}] [expr {($band_high - $band_low) / $pitch}]]
}

# halos: placement blockages around every macro
set halo [um 1.08]
foreach inst [concat $tiles $srams] {
    set box [$inst getBBox]
    odb::dbBlockage_create $block \
        [expr {max([$die xMin], [$box xMin] - $halo)}] [expr {max([$die yMin], [$box yMin] - $halo)}] \
        [expr {min([$die xMax], [$box xMax] + $halo)}] [expr {min([$die yMax], [$box yMax] + $halo)}]
}
