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
    # abstract: every layer in use is closed over the die, except the M6 bands, which the floorplan
    # keeps as obstructions across the die width and which stay open for the buses above the block
    write_abstract_lef -bloat_occupied_layers $out/$cell.lef

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set bands {}
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[[$box getTechLayer] getName] eq "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]} {
            lappend bands [list [$box yMin] [$box yMax]]
        }
    }
    if {![llength $bands]} {
        error "views: $cell has no M6 band obstruction across the die"
    }

    set rects {}
    set bottom [$die yMin]
    foreach band [lsort -integer -index 0 $bands] {
        lassign $band low high
        if {$low > $bottom} {
            lappend rects [list $bottom $low]
        }
        set bottom [expr {max($bottom, $high)}]
    }
    if {$bottom < [$die yMax]} {
        lappend rects [list $bottom [$die yMax]]
    }
    set m6 "    LAYER M6 ;\n"
    foreach rect $rects {
        lassign $rect low high
        append m6 [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {[$die xMin] / double($dbu)}] [expr {$low / double($dbu)}] \
            [expr {[$die xMax] / double($dbu)}] [expr {$high / double($dbu)}]]
    }

    set file [open $out/$cell.lef]
    set lef [read $file]
    close $file
    set start [string last "\n  OBS\n" $lef]
    if {$start < 0 || ![regexp -indices -start $start {\n    LAYER M6 ;\n(     RECT [^\n]*\n)+} $lef found]} {
        error "views: no M6 obstruction in the obstructions of $out/$cell.lef"
    }
    set lef [string replace $lef [expr {[lindex $found 0] + 1}] [lindex $found 1] $m6]
    set file [open $out/$cell.lef w]
    puts -nonewline $file $lef
    close $file
    foreach band $bands {
        puts [format "views: M6 open from y %.3f to %.3f um" [expr {[lindex $band 0] / double($dbu)}] \
            [expr {[lindex $band 1] / double($dbu)}]]
    }
}
