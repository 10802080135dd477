# placement guides at both ends of the spine
# inclusive regions: the named cells stay inside, and any other cell may also go there
global block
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

proc guide {name x_low y_low x_high y_high instances} {
    global block
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region $x_low $y_low $x_high $y_high
    set group [odb::dbGroup_create $region $name]
    foreach inst $instances {
        $group addInst $inst
    }
    set dbu [$block getDbUnitsPerMicron]
    return [format "%d cells from x %.1f to %.1f um, y %.1f to %.1f um" [llength $instances] \
        [expr {$x_low / double($dbu)}] [expr {$x_high / double($dbu)}] [expr {$y_low / double($dbu)}] [expr {$y_high / double($dbu)}]]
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
puts "regions: west, [guide west [$die xMin] [expr {$spine_low + $inset}] [expr {$sram_west - round(2 * $dbu)}] \
    [expr {$spine_high - $inset}] [cells_of {u_input.*}]]"

# each result register in a box of its own at its res_* pin, found through any port buffers
# the port budget leaves about 250 ps at 833 ps for clock-to-output, inverter and wire, and a register
# held only to a wide strip is pulled away from its pin by its inputs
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
set result_pins {}
foreach bterm [$block getBTerms] {
    if {![string match res_* [$bterm getName]]} continue
    set register [port_register [$bterm getNet]]
    if {$register eq ""} { error "regions: no register drives [$bterm getName]" }
    set box [$bterm getBBox]
    lappend result_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] $register [$bterm getName]]
}
set result_pins [lsort -integer -index 0 $result_pins]

# boxes reach halfway to the neighbouring pins, on whole rows, and 3 um into the core
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set east [$core xMax]
set west [expr {$east - round(3 * $dbu)}]
set guided {}
set count [llength $result_pins]
for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $result_pins $index] y register name
    if {[dict exists $guided $register]} continue
    set below [expr {$index > 0 ? [lindex $result_pins $index-1 0] : $y - $row_height}]
    set above [expr {$index < $count - 1 ? [lindex $result_pins $index+1 0] : $y + $row_height}]
    set low [expr {[$core yMin] + round((($y + $below) / 2.0 - [$core yMin]) / $row_height) * $row_height}]
    set high [expr {[$core yMin] + round((($y + $above) / 2.0 - [$core yMin]) / $row_height) * $row_height}]
    if {$high <= $low} { set high [expr {$low + $row_height}] }
    dict set guided $register [guide result_$index $west $low $east $high [list $register]]
    puts "regions: $name from [$register getName], [dict get $guided $register]"
}
