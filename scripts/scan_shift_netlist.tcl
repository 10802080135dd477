# gate netlist of a stitched database, for the scan shift simulation
# taps, fill and decap have no logic and no model, so they are left out

read_db $::env(NETLIST_ODB)

set physical {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "SIGNAL"} { incr signals }
    }
    if {$signals == 0} { lappend physical [$master getName] }
}

write_verilog -remove_cells [lsort -unique $physical] $::env(NETLIST_OUT)
