# functional change on a routed and filled database: the cones that scripts/eco_cones.py lists are
# built from new cells, the logic left without loads is swept, the new cells go into free sites with
# every existing cell locked, and only the touched nets are routed again

set platform $::env(PLATFORM_DIR)
set rules $platform/rcx_patterns.rules
set sdc $::env(ECO_SDC)
set out $::env(ECO_OUT)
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
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_CONES)

# worst setup at SS and hold at FF in each mode, from an extraction
proc slacks {label} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rules
    write_spef $::out.$label.spef
    read_spef -corner slow $::out.$label.spef
    read_spef -corner fast $::out.$label.spef
    set lines {}
    foreach mode $::modes {
        set ::env(SIGNOFF_MODE) $mode
        set ::clock_tree_built 1
        if {$mode eq "shift"} {
            unset_case_analysis [get_ports -quiet {scan_en test_mode}]
        }
        read_sdc $::sdc
        set_propagated_clock [all_clocks]
        lappend lines [format "eco_function: %-6s %-5s setup %7.1f ps  hold %6.1f ps" $label $mode \
            [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
    }
    puts [join $lines \n]
    return $lines
}

# the flop whose SI a net reaches, directly or through buffers
proc next_flop {net} {
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} { return [$iterm getInst] }
            if {([string match BUF* $master] || [string match HB* $master]) && $pin eq "A"} { lappend nets [[[$iterm getInst] findITerm Y] getNet] }
        }
    }
    return "NULL"
}

# scan chains: the flops from each scan_in port on, through SI pins and the buffers on the links
proc chains {} {
    set result {}
    set ports {}
    foreach bterm [$::block getBTerms] {
        if {[string match scan_in* [$bterm getName]]} { lappend ports [$bterm getName] }
    }
    foreach port [lsort -dictionary $ports] {
        set net [[$::block findBTerm $port] getNet]
        set flops {}
        while {$net ne "NULL"} {
            set flop [next_flop $net]
            if {$flop eq "NULL"} break
            lappend flops $flop
            set net [[$flop findITerm QN] getNet]
        }
        dict set result $port $flops
    }
    return $result
}

set report [slacks before]
set chains_before [chains]

# physical cells are left out of the comparison, since the change removes and lays them again
set fillers $::env(ECO_FILL_CELLS)
proc placement_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        set master [[$inst getMaster] getName]
        if {$master in $::fillers} continue
        dict set state [$inst getName] [list $master {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}
set state_before [placement_state]
remove_fillers

# names as the database keeps them, with the brackets of a register's name escaped
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# nets that a reference names: a new net of the change, an existing cell's output or an input port
# behind its input buffer
set new_nets {}
proc net_of {reference} {
    lassign $reference kind name pin
    switch $kind {
        new {
            if {![dict exists $::new_nets $name]} {
                dict set ::new_nets $name [odb::dbNet_create $::block [db_name eco_net_$name]]
            }
            return [dict get $::new_nets $name]
        }
        pin {
            set inst [$::block findInst [db_name $name]]
            if {$inst eq "NULL"} { error "eco_function: no cell $name in the database" }
            set net [[$inst findITerm $pin] getNet]
            if {$net eq "NULL"} { error "eco_function: $name/$pin has no net" }
            return $net
        }
        port {
            set net [[$::block findBTerm $name] getNet]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                    return [[[$iterm getInst] findITerm Y] getNet]
                }
            }
            return $net
        }
    }
    error "eco_function: reference $reference"
}

# new gates
set added {}
foreach gate $eco_gates {
    lassign $gate name cell connections
    set master [$db findMaster $cell]
    if {$master eq "NULL"} { error "eco_function: no master $cell" }
    set inst [odb::dbInst_create $block $master eco_$name]
    lappend added $inst
    foreach connection $connections {
        lassign $connection pin reference
        [$inst findITerm $pin] connect [net_of $reference]
    }
}

# new registers, as scan flops; clock, scan enable and chain come once they are placed
set registers {}
foreach register $eco_registers {
    lassign $register name cell output data clock
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $cell -> drive vt]} { error "eco_function: register $name is a $cell" }
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [db_name $name]]
    lappend added $inst
    [$inst findITerm QN] connect [net_of $output]
    [$inst findITerm D] connect [net_of $data]
    lappend registers [list $inst $clock]
}

# changed endpoints of existing cells
set orphans {}
set rewired {}
set lost {}
foreach endpoint $eco_endpoints {
    lassign $endpoint name pin reference
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect [net_of $reference]
    lappend orphans [$old getName]
    dict set rewired [db_name $name] 1
    dict set lost [$old getName] 1
}

# sweep: cells whose every output has lost its loads go, and their inputs are looked at in turn
set removed {}
while {[llength $orphans]} {
    set net [$block findNet [lindex $orphans end]]
    set orphans [lrange $orphans 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm } else { incr loads }
    }
    if {$loads} continue
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match SDF* $master] || [string match ICG* $master]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            foreach other [[$iterm getNet] getITerms] {
                if {![$other isOutputSignal]} { set used 1 }
            }
            if {[llength [[$iterm getNet] getBTerms]]} { set used 1 }
        }
    }
    if {$used} continue
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend outputs [$iterm getNet] }
    }
    lappend removed "[$inst getName] $master"
    odb::dbInst_destroy $inst
    foreach input $inputs { dict set lost [$input getName] 1 }
    foreach output $outputs {
        if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} { odb::dbNet_destroy $output }
    }
    lappend orphans {*}[lmap input $inputs {$input getName}]
}

# first places: each new cell at the mean of the placed cells and ports it connects to, repeated so
# that chains of new cells spread between their ends
proc pin_location {iterm} {
    set inst [$iterm getInst]
    if {[$inst getPlacementStatus] eq "NONE"} { return {} }
    lassign [$inst getLocation] x y
    set box [[$inst getMaster] getWidth]
    return [list [expr {$x + $box / 2}] [expr {$y + [[$inst getMaster] getHeight] / 2}]]
}
set placed {}
foreach inst $added { dict set placed [$inst getName] 0 }
for {set pass 0} {$pass < 20} {incr pass} {
    foreach inst $added {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                if {[$other getInst] eq $inst} continue
                set other_inst [$other getInst]
                if {[dict exists $placed [$other_inst getName]] && ![dict get $placed [$other_inst getName]]} continue
                set location [pin_location $other]
                if {![llength $location]} continue
                incr sum_x [lindex $location 0]
                incr sum_y [lindex $location 1]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
            $inst setPlacementStatus PLACED
            dict set placed [$inst getName] 1
        }
    }
}
foreach inst $added {
    if {![dict get $placed [$inst getName]]} { error "eco_function: [$inst getName] has no placed neighbour" }
}

# legalize the new cells alone
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $added $inst] < 0} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held { $inst setPlacementStatus PLACED }
check_placement

# clock root of a flop's clock net: the port or clock gate at the top of its buffers
set roots {}
proc clock_root {net} {
    if {[dict exists $::roots [$net getName]]} { return [dict get $::roots [$net getName]] }
    set root ""
    foreach bterm [$net getBTerms] { set root "port [$bterm getName]" }
    if {$root eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set root "pin [$inst getName] GCLK"
            } elseif {[string match BUF* $master]} {
                set root [clock_root [[$inst findITerm A] getNet]]
            } else {
                set root "cell [$inst getName]"
            }
        }
    }
    dict set ::roots [$net getName] $root
    return $root
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# clock leaves: sinks of each, and the leaves of registers that drive an output port, whose skew
# against the port budget is left as it is
set leaf_sinks {}
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $added $inst] >= 0} continue
    lappend flops $inst
    dict incr leaf_sinks [[[$inst findITerm CLK] getNet] getName]
}
set leaf_limit [tcl::mathfunc::max {*}[dict values $leaf_sinks]]
set port_leaves {}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            dict set port_leaves [[[$inst findITerm CLK] getNet] getName] 1
            break
        }
        if {![string match BUF* $master]} break
        set net [[$inst findITerm A] getNet]
    }
}

# each new register: the clock leaf and scan enable of its nearest flop on the same clock root, on a
# leaf below the largest existing sink count and off the port registers' leaves; then a place in the
# chain of its clock that is shortest, in front of that chain's flop nearest to it, so that the link
# into that flop, with its hold buffers, now ends at the new flop
set chain_lists [chains]
set chain_roots {}
dict for {port list} $chain_lists {
    dict set chain_roots $port [clock_root [[[lindex $list 0] findITerm CLK] getNet]]
}
set chained {}
foreach register $registers {
    lassign $register inst clock
    lassign $clock kind name pin
    set wanted [expr {$kind eq "port" ? "port $name" : "pin $name $pin"}]
    set best "NULL"
    set best_distance 0
    foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        if {[dict exists $port_leaves [$leaf getName]] || [dict get $leaf_sinks [$leaf getName]] >= $leaf_limit} continue
        set here [distance $inst $flop]
        if {$best eq "NULL" || $here < $best_distance} {
            if {[clock_root $leaf] eq $wanted} {
                set best $flop
                set best_distance $here
            }
        }
    }
    if {$best eq "NULL"} { error "eco_function: no clock leaf for [$inst getName] ($wanted)" }
    set leaf [[$best findITerm CLK] getNet]
    [$inst findITerm CLK] connect $leaf
    dict incr leaf_sinks [$leaf getName]
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]

    set chain ""
    dict for {port list} $chain_lists {
        if {[dict get $chain_roots $port] ne $wanted} continue
        if {$chain eq "" || [llength $list] < [llength [dict get $chain_lists $chain]]} { set chain $port }
    }
    if {$chain eq ""} { error "eco_function: no chain on the clock of [$inst getName]" }
    set list [dict get $chain_lists $chain]
    set position 0
    for {set index 1} {$index < [llength $list]} {incr index} {
        if {[distance $inst [lindex $list $index]] < [distance $inst [lindex $list $position]]} { set position $index }
    }
    set next [lindex $list $position]
    set link [[$next findITerm SI] getNet]
    [$next findITerm SI] disconnect
    [$next findITerm SI] connect [[$inst findITerm QN] getNet]
    [$inst findITerm SI] connect $link
    dict set chain_lists $chain [linsert $list $position $inst]
    lappend chained "[$inst getName] on $chain in front of [$next getName], clocked on [$leaf getName]"
}

# checks of the new registers' hookup: clock root, and the chains traced again
foreach register $registers {
    lassign $register inst clock
    lassign $clock kind name pin
    set wanted [expr {$kind eq "port" ? "port $name" : "pin $name $pin"}]
    if {[clock_root [[$inst findITerm CLK] getNet]] ne $wanted} { error "eco_function: [$inst getName] is not clocked from $wanted" }
}
set chains_after [chains]
dict for {port list} $chain_lists {
    if {[llength [dict get $chains_after $port]] != [llength $list]} {
        error "eco_function: chain $port traces [llength [dict get $chains_after $port]] flops, [llength $list] expected"
    }
}

# every net on a new cell, a rewired pin or a swept cell is routed again
set touched {}
foreach inst [concat $added [lmap name [dict keys $rewired] {$block findInst $name}]] {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched [$net getName] $net }
    }
}
foreach name [dict keys $lost] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set touched $name $net }
}

foreach variable {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} value {M2 M4 M7} {
    if {![info exists ::env($variable)]} { set ::env($variable) $value }
}
source $::env(ECO_FASTROUTE_TCL)
global_route -start_incremental
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -verbose 0
set drc_channel [open $out.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_channel]]
close $drc_channel
filler_placement $fillers
global_connect
check_placement

lappend report {*}[slacks after]

# what changed
set state_after [placement_state]
set moved {}
dict for {name values} $state_before {
    if {[dict exists $state_after $name] && [dict get $state_after $name] ne $values} { lappend moved $name }
}
lappend report [format "eco_function: %d cells added (%d registers), %d removed, %d moved, %d nets routed again, %d routing violations" \
    [llength $added] [llength $registers] [llength $removed] [llength $moved] [dict size $touched] $violations]
dict for {port list} $chains_after {
    lappend report "eco_function: chain $port [llength [dict get $chains_before $port]] -> [llength $list] flops"
}
foreach line $chained { lappend report "eco_function: chained $line" }
foreach inst $added { lappend report "eco_function: added [$inst getName] [[$inst getMaster] getName]" }
foreach line $removed { lappend report "eco_function: removed $line" }
foreach name $moved { lappend report "eco_function: moved $name" }
set channel [open $out.rpt w]
puts $channel [join $report \n]
close $channel
puts [join [lsearch -all -inline -not -regexp $report {^eco_function: (added|removed|chained) }] \n]
if {[llength $moved] || $violations} {
    puts "eco_function: FAIL, [llength $moved] existing cells moved and $violations routing violations"
    exit 1
}

# the start's cells stay as they are through the timing stage that follows: it may size and buffer
# the new logic only
set new_names {}
foreach inst $added { dict set new_names [$inst getName] 1 }
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [[$inst getMaster] getName] ni $fillers} { $inst setDoNotTouch 1 }
}
write_db $::env(ECO_OUTPUT)
