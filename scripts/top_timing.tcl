# placed pts_top: setup at the slow corner, hold at the fast one, ideal clocks before the tree
set platform $::env(PLATFORM_DIR)
set views $::env(TILE_VIEWS)
set results [file dirname $::env(PLACE_ODB)]

define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
        foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${tag}_nldm_2*.lib*] {
            read_liberty -corner $corner $lib
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $views/pts_tile_$corner.lib
}
read_db $::env(PLACE_ODB)
write_def [file rootname $::env(PLACE_ODB)].def
read_sdc $::env(PLACE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/top_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $results/top_hold.rpt
report_design_area

puts [format "top_timing: wns %.1f ps, tns %.1f ps at slow; worst hold slack %.1f ps, hold tns %.1f ps at fast" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
