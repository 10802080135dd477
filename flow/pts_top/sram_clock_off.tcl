# SRAM clock gates
# each gate stands beside the clock pin that it drives, one size up from x1: the placer puts it
# near its enable logic, up to 90 um away, and an x1 gate then adds some 300 ps to the SRAM clock
global sram_clock_pins
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(1.62 * $dbu)}]
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    set box [$inst getBBox]
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set gate [$driver getInst]
            if {![regexp {^ICGx\d+_(ASAP7_75t_\w+)$} [[$gate getMaster] getName] -> suffix]} {
                error "sram clocks: [$inst getName]/$pin is driven by [[$gate getMaster] getName], not a clock gate"
            }
            $gate swapMaster [$db findMaster ICGx3_$suffix]
            set pin_box [$iterm getBBox]
            set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
            if {$pin_x > ([$box xMin] + [$box xMax]) / 2} {
                set x [expr {[$box xMax] + $clearance}]
            } else {
                set x [expr {[$box xMin] - $clearance - [[$gate getMaster] getWidth]}]
            }
            $gate setLocation $x [$pin_box yMin]
            $gate setPlacementStatus PLACED
        }

        # the pin leaves its net while the tree is built, so that the tree builder does not put it
        # on a macro tree of its own ahead of the registers; sram_clock_on.tcl joins it again
        lappend sram_clock_pins $iterm $net
        $iterm disconnect
    }
}
detailed_placement
puts "sram clocks: [expr {[llength $sram_clock_pins] / 2}] SRAM clock gates beside their pins, pins taken off for the tree build"
