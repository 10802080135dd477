# setup at the slow corner and hold at the fast one, for one mode, on a saved database
set platform $::env(PLATFORM_DIR)
set report $::env(TIMING_REPORT)

define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
        }
    }
}
read_db $::env(TIMING_ODB)
set ::clock_tree_built $::env(TIMING_CLOCK_TREE)
read_sdc $::env(TIMING_SDC)
source $platform/setRC.tcl
if {$::env(TIMING_PARASITICS) eq "extract"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

report_checks -path_delay max -scenes slow -group_path_count 10 -digits 1 > $report.setup
report_checks -path_delay min -scenes fast -group_path_count 10 -digits 1 > $report.hold
report_check_types -max_slew -max_capacitance -max_fanout -min_pulse_width -violators > $report.limits
with_output_to_variable setup { report_worst_slack -max -digits 1 }
with_output_to_variable tns { report_tns -max -digits 1 }
set out [open $report w]
puts $out "mode $::env(SIGNOFF_MODE)"
puts $out [string trim $setup]
puts $out [string trim $tns]
foreach {kind scene} {min fast} {
    set paths [find_timing_paths -path_delay min -scenes fast -group_path_count 1]
    puts $out "worst slack min (fast) [format %.1f [get_property [lindex $paths 0] slack]]"
}
close $out
