# scan chains stitched by location after global placement
# the scan flops are cut into one vertical strip per chain, west to east; each chain climbs the west
# half of its strip and comes down the east half, so that both of its ends lie near the south edge
# SDFH has only QN, so every link inverts; scan_out gets a buffer in place of the tie cell of the RTL,
# and scan_in one of its own, since port buffering found it unloaded

set block [ord::get_db_block]
set db [ord::get_db]
set chains [llength [get_ports scan_in*]]
set row_band [expr {8 * 0.27 * [$block getDbUnitsPerMicron]}]

proc location {inst} {
    lassign [$inst getLocation] x y
    list $x $y $inst
}

# the net that a port reaches, behind the buffer that port buffering put on it
proc inner_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [string match BUF* [$master getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# the net that drives a port, with the tie cell of the RTL taken off it
proc tied_net {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "scan stitch: $port has no driver" }
        set inst [$driver getInst]
        set name [[$inst getMaster] getName]
        if {[string match TIELO* $name]} {
            odb::dbInst_destroy $inst
            return $net
        }
        if {![string match BUF* $name]} { error "scan stitch: $port is driven by $name, not by a tie cell" }
        set net [[$inst findITerm A] getNet]
    }
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops [location $inst] }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
    set strip [lrange $flops [expr {$chain * $total / $chains}] [expr {($chain + 1) * $total / $chains - 1}]]
    set half [expr {[llength $strip] / 2}]
    set order {}
    foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
        set bands [dict create]
        foreach flop $part {
            dict lappend bands [expr {[lindex $flop 1] / int($row_band)}] $flop
        }
        set keys [lsort -integer [dict keys $bands]]
        if {$direction eq "down"} { set keys [lreverse $keys] }
        set east 1
        foreach key $keys {
            set row [lsort -integer -index 0 [dict get $bands $key]]
            if {!$east} { set row [lreverse $row] }
            lappend order {*}$row
            set east [expr {!$east}]
        }
    }

    set previous [inner_net scan_in\[$chain\]]
    if {[$previous getBTerms] ne ""} {
        set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_in_buffer_$chain]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block scan_in_buffered_$chain]
        [$buffer findITerm Y] connect $previous
        $buffer setLocation {*}[[lindex $order 0 2] getLocation]
        $buffer setPlacementStatus PLACED
    }
    foreach flop $order {
        set inst [lindex $flop 2]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block scan_link_[$inst getName]]
        }
        set previous [$output getNet]
    }

    set out_net [tied_net scan_out\[$chain\]]
    set last [lindex $order end 2]
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net
    $buffer setLocation {*}[$last getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $chain has [llength $order] flops"
}

# supplies of the new scan_out buffers
global_connect

# spare cells, after the chains so that none joins one
source $::env(PROJECT_FLOW_DIR)/spares.tcl
