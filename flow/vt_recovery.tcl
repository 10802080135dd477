# Vt recovery on the routed database: SLVT cells with setup slack go back to RVT while setup at SS and hold
# at FF stay at or above their floors in func, then shift is timed too. The kit's Vt flavours share one
# footprint, so a swap needs no new placement or routing.

set platform $::env(PLATFORM_DIR)
set out $::env(VT_OUT)

# libraries
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
        }
    }
}
read_db $::env(VT_INPUT)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# one extraction, read at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out.spef
foreach corner {slow fast} {
    read_spef -corner $corner $out.spef
}

proc use_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports -quiet {scan_en test_mode}]
    }
    read_sdc $::env(VT_SDC)
    set_propagated_clock [all_clocks]
}

# every SLVT cell is a candidate, and only the floors stop the swaps
use_mode func
set ::env(VT_MAX_SLVT) floors
set ::env(VT_SETUP_MARGIN) $::env(VT_SETUP_FLOOR)
set ::env(VT_HOLD_MARGIN) $::env(VT_HOLD_FLOOR)
source $::env(PROJECT_DIR)/scripts/vt_mix_recovery.tcl

set missed {}
foreach mode {func shift} {
    use_mode $mode
    set setup [worst_slack -max -corner slow]
    set hold [worst_slack -min -corner fast]
    puts [format "vt_recovery: %s setup %.1f ps at SS, hold %.1f ps at FF" $mode $setup $hold]
    if {$setup < $::vt_setup_floor || $hold < $::vt_hold_floor} {
        lappend missed $mode
    }
}
if {[llength $missed]} {
    puts "vt_recovery: FAIL, below the floors in [join $missed {, }]"
    exit 1
}
write_db $::env(VT_OUTPUT)
