# engineering change on a routed and filled database: time it as the final report extracts it,
# repair what misses the level's margins, route the change and time it again

set platform $::env(PLATFORM_DIR)
set rules $platform/rcx_patterns.rules
set sdc $::env(ECO_SDC)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_margin $::env(ECO_SETUP_MARGIN)
set out $::env(ECO_OUT)
set spef $out.spef
set modes {func shift}

# libraries
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
        foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
        }
    }
    foreach lib $::env(ECO_MACRO_LIBS) {
        read_liberty -corner $corner [string map [list CORNER $corner] $lib]
    }
}
read_db $::env(ECO_INPUT)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set block [ord::get_db_block]

# one extraction, read at both corners
proc extract {} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rules
    write_spef $::spef
    read_spef -corner slow $::spef
    read_spef -corner fast $::spef
}

# the test pins that func holds by case analysis are free or held otherwise in shift
proc use_mode {mode} {
    set ::env(SIGNOFF_MODE) $mode
    set ::clock_tree_built 1
    if {$mode eq "shift"} {
        unset_case_analysis [get_ports -quiet {scan_en test_mode}]
    }
    read_sdc $::sdc
    set_propagated_clock [all_clocks]
}

# worst setup at SS, worst hold at FF and limit violations, in every mode
proc timing_figures {} {
    set figures {}
    foreach mode $::modes {
        use_mode $mode
        dict set figures $mode setup [worst_slack -max -corner slow]
        dict set figures $mode hold [worst_slack -min -corner fast]
        dict set figures $mode hold_ends [llength [find_timing_paths -path_delay min -corner fast \
            -slack_max [expr {$::hold_margin - 0.001}] -group_path_count 100000 -endpoint_path_count 1]]
        dict set figures $mode slew [sta::max_slew_violation_count]
        dict set figures $mode capacitance [sta::max_capacitance_violation_count]
        dict set figures $mode fanout [sta::max_fanout_violation_count]
    }
    return $figures
}

proc misses {figures} {
    set found {}
    dict for {mode values} $figures {
        if {[dict get $values setup] < $::setup_margin} {
            lappend found "$mode setup"
        }
        if {[dict get $values hold] < $::hold_margin} {
            lappend found "$mode hold"
        }
        foreach limit {slew capacitance fanout} {
            if {[dict get $values $limit] > 0} {
                lappend found "$mode $limit"
            }
        }
    }
    return $found
}

proc figure_lines {label figures} {
    set lines {}
    dict for {mode values} $figures {
        lappend lines [format "eco: %-6s %-5s setup %7.1f ps  hold %6.1f ps (%d ends under %.0f ps)  slew %d  capacitance %d  fanout %d" \
            $label $mode [dict get $values setup] [dict get $values hold] [dict get $values hold_ends] $::hold_margin \
            [dict get $values slew] [dict get $values capacitance] [dict get $values fanout]]
    }
    return $lines
}

# worst paths of each mode, setup at SS and hold at FF
proc write_paths {label} {
    foreach mode $::modes {
        use_mode $mode
        report_checks -path_delay max -corner slow -group_path_count 3 -digits 1 > $::out.$label.$mode.setup
        report_checks -path_delay min -corner fast -group_path_count 3 -digits 1 > $::out.$label.$mode.hold
    }
}

# before
extract
write_paths before
set before [timing_figures]
set report_lines [figure_lines before $before]
set found [misses $before]
if {![llength $found]} {
    lappend report_lines "eco: nothing to repair; the database is left unchanged"
    set channel [open $out.rpt w]
    puts $channel [join $report_lines \n]
    close $channel
    puts [join $report_lines \n]
    exit 0
}
lappend report_lines "eco: to repair: [join $found {, }]"

# physical cells are left out of the comparison, since every round removes and lays them again
set fillers $::env(ECO_FILL_CELLS)
proc placement_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fillers} {
            continue
        }
        dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set state_before [placement_state]

# rounds of repair, each routed and extracted before the next; every existing cell stays in place
set rounds $::env(ECO_ROUNDS)
set touched {}
for {set round 1} {$round <= $rounds && [llength $found]} {incr round} {
    set state_round [placement_state]
    remove_fillers
    set held {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    global_route -start_incremental
    foreach mode $modes {
        if {"$mode slew" ni $found && "$mode capacitance" ni $found && "$mode fanout" ni $found
            && "$mode setup" ni $found && "$mode hold" ni $found} {
            continue
        }
        use_mode $mode
        if {"$mode slew" in $found || "$mode capacitance" in $found || "$mode fanout" in $found} {
            repair_design
        }
        if {"$mode setup" in $found} {
            repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
        }
        if {"$mode hold" in $found} {
            repair_timing -hold -hold_margin [expr {$hold_margin + $round}] -hold_missed_only -skip_pin_swap
        }
    }

    # new and resized cells are legalized, the rest stays where it was
    foreach inst $held {
        set name [$inst getName]
        if {[dict exists $state_round $name] && [lindex [dict get $state_round $name] 0] ne [[$inst getMaster] getName]} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }

    # the wires of every net on a changed cell go, and are routed again
    set state_after [placement_state]
    set changed_nets {}
    dict for {name values} $state_after {
        if {[dict exists $state_round $name] && [dict get $state_round $name] eq $values} {
            continue
        }
        foreach iterm [[$block findInst $name] getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
                dict set changed_nets [$net getName] $net
                dict set touched [$net getName] 1
            }
        }
    }
    dict for {name net} $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route -output_drc $out.drc.rpt -verbose 0
    set drc_channel [open $out.drc.rpt]
    set violations [regexp -all -line {^\s*violation type} [read $drc_channel]]
    close $drc_channel
    filler_placement $fillers
    global_connect
    check_placement

    extract
    set figures [timing_figures]
    lappend report_lines {*}[figure_lines "round $round" $figures]
    puts [join [figure_lines "round $round" $figures] \n]
    set found [misses $figures]
    if {$violations} {
        lappend found "routing ($violations violations)"
    }
    lappend report_lines "eco: round $round routed with $violations violations"
}

# what changed over all rounds
set state_after [placement_state]
set added {}
set resized {}
set swapped {}
set moved {}
dict for {name values} $state_after {
    if {![dict exists $state_before $name]} {
        lappend added "$name [lindex $values 0]"
        continue
    }
    set old [lindex [dict get $state_before $name] 0]
    set new [lindex $values 0]
    if {$old ne $new && [regsub {_(R|L|SL)$} $old {}] eq [regsub {_(R|L|SL)$} $new {}]} {
        lappend swapped "$name $old -> $new"
    } elseif {$old ne $new} {
        lappend resized "$name $old -> $new"
    } elseif {[dict get $state_before $name] ne $values} {
        lappend moved $name
    }
}
set removed 0
foreach name [dict keys $state_before] {
    if {![dict exists $state_after $name]} {
        incr removed
    }
}

set after $figures
write_paths after
lappend report_lines [format "eco: %d cells added, %d resized, %d swapped in Vt, %d moved, %d removed, %d nets rerouted" \
    [llength $added] [llength $resized] [llength $swapped] [llength $moved] $removed [dict size $touched]]
foreach {kind items} [list added $added resized $resized swapped $swapped] {
    foreach item $items {
        lappend report_lines "eco: $kind $item"
    }
}
set left [misses $after]
if {[llength $left]} {
    lappend report_lines "eco: FAIL, still missed: [join $left {, }]"
}
set channel [open $out.rpt w]
puts $channel [join $report_lines \n]
close $channel
puts [join $report_lines \n]
if {[llength $left]} {
    exit 1
}
write_db $::env(ECO_OUTPUT)
