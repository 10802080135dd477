# placed pts_top: setup at the slow corner, hold at the fast one, ideal clocks before the tree
set platform $::env(PLATFORM_DIR)
set views $::env(TILE_VIEWS)
set results [file dirname $::env(PLACE_ODB)]

define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
        }
    }
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner $views/pts_tile_$corner.lib
}
read_db $::env(PLACE_ODB)
write_def [file rootname $::env(PLACE_ODB)].def
source $platform/setRC.tcl
estimate_parasitics -placement

# behind the tree the port budgets count from the mean clock arrival at the registers
if {[info exists ::env(PROPAGATED_CLOCKS)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(PLACE_SDC)
if {[info exists ::env(PROPAGATED_CLOCKS)]} {
    set_propagated_clock [all_clocks]
}

report_checks -corner slow -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/top_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $results/top_hold.rpt
report_design_area

# cells against the core left free by the macros and their halos
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* [$master getName]]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        incr cells
        set cell_area [expr {$cell_area + $area}]
    }
}
set row_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
puts [format "top_timing: core %.0f um2, %.1f%% utilized by cells, taps and macros" \
    $core_area [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
puts [format "top_timing: %d cells, %.0f um2 of cells, %.0f um2 of macros, %.0f um2 of rows, %.1f%% of the rows filled" \
    $cells $cell_area $macro_area $row_area [expr {100 * $cell_area / $row_area}]]

puts [format "top_timing: wns %.1f ps, tns %.1f ps at slow; worst hold slack %.1f ps, hold tns %.1f ps at fast" \
    [worst_slack -max -corner slow] [total_negative_slack -max -corner slow] \
    [worst_slack -min -corner fast] [total_negative_slack -min -corner fast]]
