# netlist of a database for the equivalence check, with the scan outputs taken off
# the reference has no scan chains, so scan_out is left out of both designs

read_db $::env(NETLIST_ODB)
set block [ord::get_db_block]

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}

write_verilog $::env(NETLIST_OUT)
