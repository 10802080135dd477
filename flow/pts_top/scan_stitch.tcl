# top scan chains stitched by location after global placement
# chains 0 to 3 take the clk flops of the spine, then enter tile 0 and pass the tiles as the RTL joins them;
# tile 7 then drives scan_out; chain 4 takes the clk_cfg flops alone
# each chain takes every fourth flop from west to east, runs east through the south half of the spine and
# returns west through the north half, so that it ends near tile 0 and the west pins
# SDFH has only QN, so every link inverts

global scan_block
set scan_block [ord::get_db_block]
set block $scan_block
set db [ord::get_db]

# root clock port of a flop, through clock gates and buffers
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {[$net getBTerms] eq ""} {
        set driver [[$net getFirstOutput] getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return [[lindex [$net getBTerms] 0] getName]
}

# net behind the input buffer of a port, if any
proc port_inner_net {port} {
    global scan_block
    set net [[$scan_block findBTerm $port] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return [[[$iterm getInst] findITerm Y] getNet]
        }
    }
    return $net
}

# net that drives an output port, with the RTL's tie cell taken off it
proc port_tied_net {port} {
    global scan_block
    set net [[$scan_block findBTerm $port] getNet]
    while 1 {
        set inst [[$net getFirstOutput] getInst]
        set name [[$inst getMaster] getName]
        if {[string match TIELO* $name]} {
            odb::dbInst_destroy $inst
            return $net
        }
        if {![string match BUF* $name]} {
            error "scan stitch: $port is driven by $name, not by a tie cell"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# links flops in order from a net, and returns the net of the last output
proc link {from order} {
    global scan_block
    set previous $from
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $scan_block scan_link_[$inst getName]]
        }
        set previous [$output getNet]
    }
    return $previous
}

# east through the south half, west through the north half; a synchronizer's first stage is never last
proc route_order {flops middle} {
    set south {}
    set north {}
    foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $flops] {
        if {[lindex [$inst getLocation] 1] < $middle} {
            lappend south $inst
        } else {
            lappend north $inst
        }
    }
    set order [concat $south [lreverse $north]]
    while {[llength $order] > 1 && [string match *u_sync_*.stage* [[lindex $order end] getName]]} {
        set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    }
    return $order
}

set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set core_flops {}
set config_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    switch [clock_root $inst] {
        clk { lappend core_flops $inst }
        clk_cfg { lappend config_flops $inst }
        default { error "scan stitch: [$inst getName] is clocked from [clock_root $inst]" }
    }
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pts_tile" && [regexp {tile\D*?(\d+)} [$inst getName] -> index]} {
        dict set tiles $index $inst
    }
}

# chains 0 to 3: top flops, then tile 0 onwards
set core_flops [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $core_flops]
for {set chain 0} {$chain < 4} {incr chain} {
    set share {}
    for {set i $chain} {$i < [llength $core_flops]} {incr i 4} {
        lappend share [lindex $core_flops $i]
    }
    set tile_in [[dict get $tiles 0] findITerm scan_in\[$chain\]]
    set head [$tile_in getNet]
    $tile_in disconnect
    set tail [link $head [route_order $share $middle]]
    $tile_in connect $tail

    set tile_out [[dict get $tiles 7] findITerm scan_out\[$chain\]]
    if {[$tile_out getNet] ne "NULL"} {
        $tile_out disconnect
    }
    $tile_out connect [port_tied_net scan_out\[$chain\]]
    puts "scan stitch: chain $chain has [llength $share] top flops, then tiles 0 to 7"
}

# chain 4: register clock flops
set order [route_order $config_flops $middle]
set tail [link [port_inner_net scan_in\[4\]] $order]
set out_net [port_tied_net scan_out\[4\]]
set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_4]
[$buffer findITerm A] connect $tail
[$buffer findITerm Y] connect $out_net
$buffer setLocation {*}[[lindex $order end] getLocation]
$buffer setPlacementStatus PLACED
puts "scan stitch: chain 4 has [llength $config_flops] register clock flops"

global_connect

# spare cells, after the chains so that none joins one
source $::env(PROJECT_FLOW_DIR)/spares.tcl
