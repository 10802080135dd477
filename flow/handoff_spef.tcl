# parasitics of a routed level for each RC corner that sign-off times
set out $::env(HANDOFF_DIR)
set cell $::env(HANDOFF_CELL)
read_db $::env(HANDOFF_ODB)

# cut resistance in ohms, the platform's RC settings (setRC.tcl, in kilohms), since the technology
# LEF gives the vias none
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# the platform's rules hold a single model, so one extraction serves the maximum RC (slow),
# minimum RC (fast) and typical corners alike
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow fast typical} {
    write_spef $out/${cell}_$corner.spef
}
