# SRAM clock pins back on their clock-gate outputs, which hang on the register tree
global sram_clock_pins
foreach {iterm net} $sram_clock_pins {
    $iterm connect $net
}
puts "sram clocks: [expr {[llength $sram_clock_pins] / 2}] SRAM clock pins joined again"

# repair against the built tree, with the SRAM pins in place: setup and hold in func, then hold
# in shift, where scan_en is free and the reset pins pass their synchronizers
set ::clock_tree_built 1
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports {scan_en test_mode}]
    }
    read_sdc $::env(TOP_SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    if {$mode eq "shift"} {
        repair_timing_helper -hold
    } else {
        repair_timing_helper
    }
}
detailed_placement

# the database keeps the func constraints
set ::env(SIGNOFF_MODE) func
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
check_placement -verbose
