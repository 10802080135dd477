# layout and simulation netlists of a routed level
set out $::env(HANDOFF_DIR)
set cell $::env(HANDOFF_CELL)
read_db $::env(HANDOFF_ODB)

# layout: every instance, fill, taps and decaps included, with the supply connections
write_verilog -include_pwr_gnd $out/$cell.v

# simulation: cells without a signal pin left out, and the supplies with them
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
set removed [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} {
        dict incr removed $name
    }
}
write_verilog -remove_cells $physical $out/${cell}_sim.v
dict for {name count} $removed {
    puts "handoff_netlist: $cell: $count $name left out of the simulation netlist"
}
