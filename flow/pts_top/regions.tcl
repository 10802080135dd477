# placement guides at both ends of the spine
# inclusive regions: the named cells stay inside, and any other cell may also go there
global block spine_low spine_high inset
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# spine between the tile rows and the west end of the SRAMs, as placed
set tile_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pts_tile"} {
        dict set tile_rows [[$inst getBBox] yMin] [[$inst getBBox] yMax]
    }
}
set bottoms [lsort -integer [dict keys $tile_rows]]
set spine_low [dict get $tile_rows [lindex $bottoms 0]]
set spine_high [lindex $bottoms end]
set inset [expr {round(1.08 * $dbu)}]

set sram_west [$die xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
        set sram_west [expr {min($sram_west, [[$inst getBBox] xMin])}]
    }
}

proc guide {name x_low x_high instances} {
    global block spine_low spine_high inset
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low [expr {$spine_low + $inset}] $x_high [expr {$spine_high - $inset}]
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    puts [format "regions: %s, %d cells from x %.1f to %.1f um" $name [llength $instances] \
        [expr {$x_low / double([$block getDbUnitsPerMicron])}] [expr {$x_high / double([$block getDbUnitsPerMicron])}]]
}

proc cells_of {patterns} {
    global block
    set found {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$inst isFixed]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# input registers west of the SRAMs, beside their pins
# the register port stays free: its core side reads the result and counters in one clk cycle
guide west [$die xMin] [expr {$sram_west - round(2 * $dbu)}] [cells_of {u_input.*}]

# result register beside the res_* pins on the east edge, found through any port buffers
proc port_register {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                return [port_register [$input getNet]]
            }
        }
    }
    return ""
}
set result_registers {}
foreach bterm [$block getBTerms] {
    if {[string match res_* [$bterm getName]]} {
        lappend result_registers [port_register [$bterm getNet]]
    }
}
guide result [expr {[$die xMax] - round(30 * $dbu)}] [$die xMax] [lsort -unique [lsearch -all -inline -not $result_registers {}]]
