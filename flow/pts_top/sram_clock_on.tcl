# SRAM clock pins back on their clock-gate outputs, which hang on the register tree
global sram_clock_pins
foreach {iterm net} $sram_clock_pins {
    $iterm connect $net
}
puts "sram clocks: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins joined again"

# repair against the built tree, with the SRAM pins in place
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
