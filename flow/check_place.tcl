# placement checks on the placed database, with the project's own SDC read afresh
# an SDC object that matches nothing stops the session (the make include runs it so)

# the session ends on these checks alone; timing is judged after the clock tree
check_run {placement power_grid}

set platform $::env(PLATFORM_DIR)
set results [file dirname $::env(PLACE_ODB)]
set failures {}

define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
        }
    }
}
read_db $::env(PLACE_ODB)
read_sdc $::env(PLACE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# constraints
check_setup -verbose > $results/check_setup_$::env(SIGNOFF_MODE).rpt
set report [open $results/check_setup_$::env(SIGNOFF_MODE).rpt]
set text [read $report]
close $report
# the spare flops are clocked from tie cells, so their pins are left out of the counts
set warnings {}
set what ""
foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:are|is) (\d+) (.*)\.$} $line -> count what]} {
        dict set warnings $what $count
    } elseif {$what ne "" && [regexp {^\s+spare_\S+$} $line]} {
        dict incr warnings $what -1
    }
}
dict for {what count} $warnings {
    if {$count > 0} { lappend failures "$count $what" }
}

# legal placement, macros inside the core and on the grid
if {[catch {check_placement -verbose} message]} {
    lappend failures "illegal placement: $message"
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] outside the core"
    }
    if {![$inst isFixed]} {
        lappend failures "macro [$inst getName] not fixed"
    }
}

# supplies
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] unconnected"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "$net grid: $message"
    }
}

# setup at the slow corner (the first scene), hold at the fast one
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 20 -digits 1 > $results/check_place_setup_$::env(SIGNOFF_MODE).rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -digits 1 > $results/check_place_hold_$::env(SIGNOFF_MODE).rpt
write_def $::env(PLACE_DEF)

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL: $failure" }
    exit 1
}
puts "placement checks passed"
