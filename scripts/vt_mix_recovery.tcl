# Vt recovery: cells with setup slack go back to RVT until SLVT is at most VT_MAX_SLVT and RVT at least
# VT_MIN_RVT percent of the cells, while setup and hold stay at or above their floors
# Sourced into a session that has the design, both corners, the SDC and parasitics loaded. The kit's Vt
# flavours share one footprint, so a swap needs no new placement or routing.

proc vt_mix_flavour {master} {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
        return $suffix
    }
    return ""
}

proc vt_mix_counts {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
        set flavour [vt_mix_flavour $master]
        if {$flavour ne ""} {
            dict incr counts $flavour
        }
    }
    return $counts
}

proc vt_mix_share {counts flavour} {
    set total [tcl::mathop::+ {*}[dict values $counts]]
    expr {100.0 * [dict get $counts $flavour] / $total}
}

proc vt_mix_met {counts} {
    expr {[vt_mix_share $counts SL] <= $::vt_max_slvt && [vt_mix_share $counts R] >= $::vt_min_rvt}
}

# worst setup slack through a cell, or "" for cells that a swap must not touch
proc vt_mix_slack {inst} {
    set name [$inst getName]
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
            return ""
        }
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# cells of the given flavours with their RVT twins, most slack first
proc vt_mix_candidates {flavours refused} {
    set db [ord::get_db]
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[vt_mix_flavour $master] ni $flavours || [string match ICG* $master]} continue
        if {[dict exists $refused [$inst getName]]} continue
        set twin [$db findMaster [regsub {_(L|SL)$} $master _R]]
        if {$twin eq "NULL"} continue
        set slack [vt_mix_slack $inst]
        if {$slack eq "" || $slack < $::vt_setup_floor} continue
        lappend found [list $slack $inst $twin [$inst getMaster]]
    }
    lsort -real -decreasing -index 0 $found
}

proc vt_mix_swap {batch} {
    foreach candidate $batch {
        lassign $candidate slack inst twin original
        $inst swapMaster $twin
    }
}

proc vt_mix_undo {batch} {
    foreach candidate $batch {
        lassign $candidate slack inst twin original
        $inst swapMaster $original
    }
}

proc vt_mix_timing_held {} {
    expr {[worst_slack -max] >= $::vt_setup_floor && [worst_slack -min] >= $::vt_hold_floor}
}

# a batch that breaks timing is halved until the cells that break it are found and refused
proc vt_mix_try {batch refusedVar} {
    upvar $refusedVar refused
    vt_mix_swap $batch
    if {[vt_mix_timing_held]} {
        return [llength $batch]
    }
    vt_mix_undo $batch
    if {[llength $batch] == 1} {
        dict set refused [[lindex $batch 0 1] getName] 1
        return 0
    }
    set half [expr {[llength $batch] / 2}]
    set done [vt_mix_try [lrange $batch 0 [expr {$half - 1}]] refused]
    incr done [vt_mix_try [lrange $batch $half end] refused]
    return $done
}

# VT_MAX_SLVT of "floors" swaps every SLVT cell that the floors allow, with no mix to reach
set recover_all [expr {[info exists ::env(VT_MAX_SLVT)] && $::env(VT_MAX_SLVT) eq "floors"}]
set ::vt_max_slvt [expr {$recover_all ? -1.0 : [info exists ::env(VT_MAX_SLVT)] ? $::env(VT_MAX_SLVT) : 32.0}]
set ::vt_min_rvt [expr {[info exists ::env(VT_MIN_RVT)] ? $::env(VT_MIN_RVT) : 30.0}]
set setup_margin [expr {[info exists ::env(VT_SETUP_MARGIN)] ? $::env(VT_SETUP_MARGIN) : 10.0}]
set hold_margin [expr {[info exists ::env(VT_HOLD_MARGIN)] ? $::env(VT_HOLD_MARGIN) : 5.0}]
set batch_size [expr {[info exists ::env(VT_BATCH)] ? $::env(VT_BATCH) : 256}]

# floors: the margin, or the slack before recovery where that is lower already
set setup_before [worst_slack -max]
set hold_before [worst_slack -min]
set ::vt_setup_floor [expr {min($setup_before, $setup_margin)}]
set ::vt_hold_floor [expr {min($hold_before, $hold_margin)}]

set counts [vt_mix_counts]
puts [format "vt_recovery: before RVT %.1f %%, SLVT %.1f %%, setup %.1f ps, hold %.1f ps" \
    [vt_mix_share $counts R] [vt_mix_share $counts SL] $setup_before $hold_before]

set refused [dict create]
set swapped 0
while {![vt_mix_met $counts]} {
    set flavours [expr {[vt_mix_share $counts SL] > $::vt_max_slvt ? {SL} : {SL L}}]
    set candidates [vt_mix_candidates $flavours $refused]
    if {![llength $candidates]} {
        break
    }
    set done [vt_mix_try [lrange $candidates 0 [expr {$batch_size - 1}]] refused]
    incr swapped $done
    set counts [vt_mix_counts]
    if {$done == 0 && [llength $candidates] <= $batch_size} {
        break
    }
}

puts [format "vt_recovery: after RVT %.1f %%, SLVT %.1f %%, setup %.1f ps, hold %.1f ps, %d cells to RVT, %d refused" \
    [vt_mix_share $counts R] [vt_mix_share $counts SL] [worst_slack -max] [worst_slack -min] $swapped [dict size $refused]]
if {!$recover_all && ![vt_mix_met $counts]} {
    puts "vt_recovery: FAIL the mix is not met"
}
