# port budgets count from the mean clock arrival, which exists only now: read the constraints again
# setup and hold are repaired in func, then hold in shift (scan paths, with scan_en free); the
# buffers that shift needs would look useless in func, so repair removes no buffers
set ::clock_tree_built 1
foreach mode {func shift} {
    set ::env(SIGNOFF_MODE) $mode
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports scan_en]
    }
    read_sdc $::env(PROJECT_DIR)/constraints/pts_tile.sdc
    set_wire_rc -clock -layer M5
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
read_sdc $::env(PROJECT_DIR)/constraints/pts_tile.sdc
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -max -digits 1
