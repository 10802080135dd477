# leakage of a placed or routed DEF at the typical corner, in all and by threshold voltage
# no constraints are read, so only the leakage column means anything

foreach lef $::env(VT_LEFS) {
    read_lef $lef
}
foreach lib $::env(VT_LIBS) {
    read_liberty $lib
}
read_def $::env(VT_DEF)

report_power

set corner [sta::cmd_corner]
set flavours {R RVT L LVT SL SLVT}
set by_flavour [dict create RVT 0.0 LVT 0.0 SLVT 0.0 other 0.0]
foreach inst [get_cells *] {
    set leakage [lindex [sta::instance_power $inst $corner] 2]
    set master [get_property $inst ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> suffix]} {
        set flavour [dict get $flavours $suffix]
    } else {
        set flavour other
    }
    dict set by_flavour $flavour [expr {[dict get $by_flavour $flavour] + $leakage}]
}

set total [lindex [sta::design_power $corner] 2]
dict for {flavour leakage} $by_flavour {
    puts [format "vt_mix: leakage %-5s %9.3f uW" $flavour [expr {$leakage * 1e6}]]
}
puts [format "vt_mix: leakage at TT %.3f uW" [expr {$total * 1e6}]]
