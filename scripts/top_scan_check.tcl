# scan chains of a placed pts_top, traced from each scan_in port through buffers, SI and QN
# chains 0 to 3: clk flops only, then u_tile_0 scan_in[c], and u_tile_7 scan_out[c] on to scan_out[c]
# chain 4: clk_cfg flops only, to scan_out[4]; no chain leaves the top on a synchronizer's first stage
# every scan flop lies on exactly one chain

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures {}

proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL" && [$net getBTerms] eq ""} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set driver [$driver getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    if {$net eq "NULL"} { return "" }
    return [[lindex [$net getBTerms] 0] getName]
}

# next element of a chain behind a net: a flop's SI, a tile's scan input or an output port, through buffers
proc next_link {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [list flop [$iterm getInst]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
            return [list block $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set found [next_link [[[$iterm getInst] findITerm Y] getNet]]
            if {$found ne ""} { return $found }
        }
    }
    return ""
}

proc trace {net} {
    set flops {}
    while 1 {
        set found [next_link $net]
        if {$found eq ""} { return [list $flops open [$net getName]] }
        lassign $found kind object
        if {$kind ne "flop"} { return [list $flops $kind $object] }
        if {[lsearch -exact $flops $object] >= 0} { return [list $flops loop [$object getName]] }
        lappend flops $object
        set net [[$object findITerm QN] getNet]
        if {$net eq "NULL"} { return [list $flops open [$object getName]/QN] }
    }
}

set seen {}
foreach chain {0 1 2 3 4} {
    set domain [expr {$chain < 4 ? "clk" : "clk_cfg"}]
    lassign [trace [[$block findBTerm scan_in\[$chain\]] getNet]] flops kind object
    set wrong [lsearch -all -inline -not [lmap flop $flops { clock_root $flop }] $domain]
    if {[llength $wrong]} {
        lappend failures "chain $chain: [llength $wrong] flops not on $domain"
    }
    lappend seen {*}$flops
    set last [lindex $flops end]
    if {$chain < 4} {
        set expected "u_tile_0/scan_in\[$chain\]"
        if {$kind ne "block" || "[[$object getInst] getName]/[[$object getMTerm] getName]" ne $expected} {
            lappend failures "chain $chain: after [llength $flops] flops it reaches $kind [expr {$kind eq "block" ? [[$object getInst] getName] : $object}], not $expected"
            continue
        }
        lassign [trace [[[$block findInst u_tile_7] findITerm scan_out\[$chain\]] getNet]] tail kind object
        if {[llength $tail] || $kind ne "port" || [$object getName] ne "scan_out\[$chain\]"} {
            lappend failures "chain $chain: u_tile_7 scan_out\[$chain\] does not reach scan_out\[$chain\] alone"
            continue
        }
    } elseif {$kind ne "port" || [$object getName] ne "scan_out\[$chain\]"} {
        lappend failures "chain $chain: after [llength $flops] flops it reaches $kind, not scan_out\[$chain\]"
        continue
    }
    if {$last ne "" && [string match *u_sync_*.stage* [$last getName]]} {
        lappend failures "chain $chain: leaves the top on [$last getName], a synchronizer's first stage"
    }
    puts "top_scan_check: chain $chain has [llength $flops] top flops on $domain"
}

# spare flops stay off the chains
set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} { incr scan_flops }
}
if {[llength [lsort -unique $seen]] != $scan_flops} {
    lappend failures "[llength [lsort -unique $seen]] of $scan_flops scan flops lie on a chain"
}

foreach failure $failures {
    puts "top_scan_check: FAIL $failure"
}
puts "top_scan_check: [llength $failures] failed"
if {[llength $failures]} {
    exit 1
}
