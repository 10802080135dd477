# timing view of a routed level at one corner, and its abstract
# one corner a session: with several loaded, every view takes the slow clock-to-output
set platform $::env(PLATFORM_DIR)
set out $::env(VIEWS_DIR)
set cell $::env(VIEWS_CELL)
set corner $::env(VIEWS_CORNER)

set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
    }
}
foreach lib $::env(VIEWS_MACRO_LIBS) {
    read_liberty [string map [list CORNER $corner] $lib]
}
read_db $::env(VIEWS_ODB)

# the constraints come without driving cells, because write_timing_model would count the clock
# port's driver into every arc
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
set_clock_latency -source 0 [all_clocks]

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
write_timing_model -library_name ${cell}_$corner -cell_name $cell $out/${cell}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$cell.lef
}
