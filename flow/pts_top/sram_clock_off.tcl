# SRAM clock pins leave their nets while the tree is built, so that the tree builder does not put
# them on a macro tree of their own ahead of the registers; sram_clock_on.tcl joins them again
global sram_clock_pins
set sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        lappend sram_clock_pins $iterm $net
        $iterm disconnect
    }
}
puts "sram clocks: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins taken off for the tree build"
