# the written constraints read back alone, and their port slacks held to those of the constraints
# as the flow reads them
set platform $::env(PLATFORM_DIR)
set corner $::env(HANDOFF_CORNER)
set tag [dict get {slow SS fast FF typical TT} $corner]
foreach vt {LVT RVT SLVT} {
    foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_$date
    }
}
foreach lib $::env(HANDOFF_MACRO_LIBS) {
    read_liberty [string map [list CORNER $corner] $lib]
}
read_db $::env(HANDOFF_ODB)
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)

set file [open $::env(HANDOFF_SLACKS)]
set expected [split [string trim [read $file]] \n]
close $file

# a written slack may be lower (lost clock path credit at outputs), never higher
set failures 0
set tighter 0.0
set compared 0
foreach entry $expected {
    lassign $entry name max min
    set port [get_ports $name]
    foreach side {max min} before [list $max $min] {
        set after [get_property $port slack_$side]
        incr compared
        if {$before eq "INF" || $after eq "INF"} {
            if {$before ne $after} {
                puts "handoff_sdc: FAIL $name $side slack $after, read $before"
                incr failures
            }
            continue
        }
        if {$after > $before + 0.01} {
            puts "handoff_sdc: FAIL $name $side slack $after, read $before"
            incr failures
        }
        set tighter [expr {max($tighter, $before - $after)}]
    }
}
puts [format "handoff_sdc: %s: %d port slacks, at most %.2f ps tighter, %d higher" \
    [file tail $::env(HANDOFF_SDC)] $compared $tighter $failures]
if {$failures || !$compared} {
    exit 1
}
