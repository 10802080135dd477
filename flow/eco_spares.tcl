# metal-only change on a routed and filled database: spare cells take the place of new logic, every cell
# stays where it is, and only the nets that the change touches are routed again, on the map's layers

set platform $::env(PLATFORM_DIR)
set rules $platform/rcx_patterns.rules
set sdc $::env(ECO_SDC)
set out $::env(ECO_OUT)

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
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(ECO_MAP)

# worst setup at SS and hold at FF in each mode at both grades, and the slack at each pin that the
# change drives, from an extraction
proc slacks {label pins} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::rules
    write_spef $::out.$label.spef
    read_spef -corner slow $::out.$label.spef
    read_spef -corner fast $::out.$label.spef
    set lines {}
    foreach period {833 1000} {
        foreach mode {func shift} {
            set ::env(SIGNOFF_MODE) $mode
            set ::env(CORE_PERIOD_PS) $period
            set ::clock_tree_built 1
            read_sdc $::sdc
            set_propagated_clock [all_clocks]
            lappend lines [format "eco_spares: %-6s %4d ps %-5s setup %7.1f ps  hold %6.1f ps" $label $period $mode \
                [worst_slack -max -corner slow] [worst_slack -min -corner fast]]
            if {$mode ne "func"} continue
            foreach pin $pins {
                set path_max [lindex [find_timing_paths -through [get_pins $pin] -path_delay max -corner slow] 0]
                set path_min [lindex [find_timing_paths -through [get_pins $pin] -path_delay min -corner fast] 0]
                if {$path_max eq ""} { error "eco_spares: no timed path through $pin" }
                # hold is not checked from the register clock's registers
                set hold [expr {$path_min eq "" ? "unchecked" : [format "%6.1f ps" [get_property $path_min slack]]}]
                lappend lines [format "eco_spares: %-6s %4d ps through %-52s setup %7.1f ps  hold %s" $label $period $pin \
                    [get_property $path_max slack] $hold]
            }
        }
    }
    puts [join $lines \n]
    return $lines
}

proc antennas {label} {
    set count [check_antennas -report_file $::out.$label.antenna.rpt]
    return [format "eco_spares: %-6s antenna violations %d" $label $count]
}

# names as the database keeps them
proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

proc find_cell {name} {
    set inst [$::block findInst [db_name $name]]
    if {$inst eq "NULL"} { error "eco_spares: no cell $name in the start database" }
    return $inst
}

proc find_pin {name pin} {
    set iterm [[find_cell $name] findITerm $pin]
    if {$iterm eq "NULL"} { error "eco_spares: $name has no pin $pin" }
    return $iterm
}

# every reference is resolved on the start database, before any pin moves
set new_nets {}
proc resolve {reference} {
    lassign $reference kind name pin
    switch $kind {
        pin {
            set net [[find_pin $name $pin] getNet]
            if {$net eq "NULL"} { error "eco_spares: $name/$pin has no net" }
            return [list net $net]
        }
        new {
            return [list new $name]
        }
    }
    error "eco_spares: reference $reference"
}

proc net_of {resolved} {
    lassign $resolved kind value
    if {$kind eq "net"} { return $value }
    if {![dict exists $::new_nets $value]} {
        dict set ::new_nets $value [odb::dbNet_create $::block eco_$value]
    }
    return [dict get $::new_nets $value]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
}

set spares {}
foreach entry $eco_spares {
    lassign $entry name master x y inputs outputs
    set inst [find_cell $name]
    if {[[$inst getMaster] getName] ne $master} { error "eco_spares: $name is a [[$inst getMaster] getName], not $master" }
    lassign [location $inst] at_x at_y
    if {abs($at_x - $x) > 0.001 || abs($at_y - $y) > 0.001} { error "eco_spares: $name is at $at_x $at_y, not $x $y" }
    set connections {}
    foreach {pin reference} [concat $inputs $outputs] {
        find_pin $name $pin
        lappend connections $pin [resolve $reference]
    }
    lappend spares [list $inst $connections]
}
set rewires {}
foreach entry $eco_rewires {
    lassign $entry name pin reference
    lappend rewires [list [find_pin $name $pin] [resolve $reference]]
}

# endpoints that the change drives: the pins that the rewires move
set endpoints {}
foreach entry $eco_rewires {
    lassign $entry name pin
    set iterm [find_pin $name $pin]
    lappend endpoints "[[$iterm getInst] getName]/$pin"
}

set report [slacks before $endpoints]
lappend report [antennas before]

# state of the start: cells, places and masters, and every net's wire
proc cell_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc wire_state {} {
    set state {}
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        dict set state [$net getName] [$wire getLength]
    }
    return $state
}

set cells_before [cell_state]
set wires_before [wire_state]

# the spares and their ties are dont_touch, so that repair keeps them; the mark is lifted while their
# pins move and set again after routing
set held_cells {}
foreach spare $spares {
    lassign $spare inst connections
    lappend held_cells $inst
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$iterm isInputSignal]} continue
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst} { lappend held_cells [$other getInst] }
        }
    }
}
foreach rewire $rewires { lappend held_cells [[lindex $rewire 0] getInst] }
set held_cells [lmap inst $held_cells {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $held_cells { $inst setDoNotTouch 0 }

# each spare input leaves its tie: the tie net loses its wire and its load, and the tie stays in place
# driving it, so that the netlist keeps every cell
set touched {}
set cut {}
set ties {}
foreach spare $spares {
    lassign $spare inst connections
    dict for {pin resolved} $connections {
        set iterm [$inst findITerm $pin]
        set old [$iterm getNet]
        if {[$iterm isInputSignal]} {
            if {$old eq "NULL"} { error "eco_spares: [$inst getName]/$pin has no tie net" }
            set tie ""
            foreach other [$old getITerms] {
                if {$other ne $iterm} { set tie $other }
            }
            if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]] || [llength [$old getITerms]] != 2} {
                error "eco_spares: [$inst getName]/$pin is not on a tie of its own"
            }
            lappend ties [[$tie getInst] getName]
            set wire [$old getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
            $iterm disconnect
        } elseif {$old ne "NULL"} {
            error "eco_spares: [$inst getName]/$pin already drives [$old getName]"
        }
        set net [net_of $resolved]
        $iterm connect $net
        dict set touched [$net getName] $net
    }
}
foreach rewire $rewires {
    lassign $rewire iterm resolved
    set old [$iterm getNet]
    $iterm disconnect
    set net [net_of $resolved]
    $iterm connect $net
    dict set touched [$old getName] $old
    dict set touched [$net getName] $net
    dict set cut [$old getName] 1
}

# each touched net has one driver and at least one load
dict for {name net} $touched {
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    incr drivers [llength [lsearch -all -inline -not [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    incr loads [llength [lsearch -all -inline [lmap bterm [$net getBTerms] {$bterm getIoType}] OUTPUT]]
    if {$drivers != 1 || $loads < 1} { error "eco_spares: net $name has $drivers drivers and $loads loads" }
}

# new nets and nets that lose a pin are routed anew within the ECO's layers, and nets that only gain
# loads keep their wire; every other net is held, so that the router moves none of its wire
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} { $net setDoNotTouch 1 }
}
set rerouted_nets [lsort [concat [lmap name [dict keys $new_nets] {string cat eco_$name}] [dict keys $cut]]]
set_net_routing -layers $eco_layers $rerouted_nets
foreach variable {MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER} value {M2 M4 M7} {
    if {![info exists ::env($variable)]} { set ::env($variable) $value }
}
source $::env(ECO_FASTROUTE_TCL)
global_route -start_incremental
# a net that only gains loads keeps its wire, and the router adds the branches; a net that loses a pin
# is routed anew, so that no stub is left on the pin
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL" && [dict exists $cut $name]} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $out.drc.rpt -verbose 0
set drc_channel [open $out.drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $drc_channel]]
close $drc_channel
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]]} { $net setDoNotTouch 0 }
}

foreach inst $held_cells { $inst setDoNotTouch 1 }

lappend report {*}[slacks after $endpoints]
lappend report [antennas after]

# what changed: cells, nets whose wire differs, and the layers of the touched nets' wire
set cells_after [cell_state]
set changed_cells 0
dict for {name values} $cells_before {
    if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $values} { incr changed_cells }
}
incr changed_cells [expr {[dict size $cells_after] - [dict size $cells_before]}]
set wires_after [wire_state]
set tie_nets {}
foreach spare $spares {
    lassign $spare inst connections
    dict for {pin resolved} $connections {
        if {[[$inst findITerm $pin] isInputSignal]} { dict set tie_nets "[$inst getName]_[string tolower $pin]" 1 }
    }
}
set outside {}
dict for {name length} $wires_after {
    if {[dict exists $touched $name]} continue
    if {![dict exists $wires_before $name] || [dict get $wires_before $name] != $length} { lappend outside $name }
}
dict for {name length} $wires_before {
    if {![dict exists $wires_after $name] && ![dict exists $tie_nets $name]} { lappend outside $name }
}
dict for {name value} $tie_nets {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL" || [llength [$net getITerms]] != 1} { error "eco_spares: tie net $name is not left with its tie alone" }
}
lappend report [format "eco_spares: %d spares used, %d ties left unloaded, %d pins rewired, %d nets routed again, %d routing violations, %d cells changed" \
    [llength $spares] [llength $ties] [llength $rewires] [dict size $touched] $violations $changed_cells]
lappend report "eco_spares: [dict size $tie_nets] tie nets left with their tie alone and no wire"
lappend report "eco_spares: nets moved by the router to make way: [llength $outside] [lrange $outside 0 19]"
foreach spare $spares {
    lassign $spare inst connections
    lassign [location $inst] x y
    set pins {}
    dict for {pin resolved} $connections { lappend pins "$pin=[[[$inst findITerm $pin] getNet] getName]" }
    lappend report [format "eco_spares: spare %-16s %-20s at %8.3f %8.3f  %s" [$inst getName] [[$inst getMaster] getName] $x $y [join $pins " "]]
}
dict for {name net} $touched {
    set wire [$net getWire]
    lappend report [format "eco_spares: net %-28s %3d pins  wire %7.2f um" $name [llength [$net getITerms]] [expr {double([$wire getLength]) / $dbu}]]
}
foreach tie $ties { lappend report "eco_spares: tie $tie" }
set channel [open $out.rpt w]
puts $channel [join $report \n]
close $channel
puts [join [lsearch -all -inline -not -regexp $report {^eco_spares: (tie|net) }] \n]
set antenna_after [check_antennas]
if {$violations || $changed_cells || [llength $outside] > $eco_moved_nets || $antenna_after} {
    puts "eco_spares: FAIL, $violations routing violations, $changed_cells cells changed, [llength $outside] other nets moved (at most $eco_moved_nets), $antenna_after antenna violations"
    exit 1
}
write_db $::env(ECO_OUTPUT)
