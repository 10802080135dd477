# constraints of one mode at one corner as the timer holds them once the clock tree is built,
# with every port delay a plain number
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

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SOURCE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# port slacks as the constraints were read, for handoff_sdc_check.tcl
set file [open $::env(HANDOFF_SLACKS) w]
foreach port [concat [all_inputs] [all_outputs]] {
    puts $file [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]]
}
close $file

set written $::env(HANDOFF_SDC).timer
write_sdc -digits 4 $written
set file [open $written]
set lines [split [string trimright [read $file] \n] \n]
close $file

# A delay against a reference pin counts from the clock arrival at that pin, which the timer takes
# late for an input's -max and an output's -min, early for the other two. The number is that delay
# with the arrival added (input) or taken off (output). At outputs the timer credits the clock path
# that the pin shares with the launching register, which a number cannot, so output slacks come out
# tighter by that credit.
proc arrival {pin clock} {
    with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "handoff_sdc: no rising $clock arrival at $pin: $text"
    }
    return [list $early $late]
}

set file [open $::env(HANDOFF_SDC) w]
puts $file "set_units -time ps -capacitance fF"
set replaced 0
foreach line $lines {
    if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$} \
            $line -> command delay options pin objects]} {
        puts $file $line
        continue
    }
    if {![regexp {\-clock \[get_clocks \{(\S+)\}\]} $options -> clock] || [string match "*-clock_fall*" $options]} {
        error "handoff_sdc: unexpected delay against a reference pin: $line"
    }
    lassign [arrival $pin $clock] early late
    set sides {}
    foreach side {max min} {
        if {[string match "*-$side *" $options]} {
            lappend sides $side
        }
    }
    if {![llength $sides]} {
        set sides {max min}
        set options "$options-max "
    }
    foreach side $sides {
        set options [regsub -- {-(max|min) } $options "-$side "]
        if {$command eq "set_input_delay"} {
            set value [expr {$delay + ($side eq "max" ? $late : $early)}]
        } else {
            set value [expr {$delay - ($side eq "max" ? $early : $late)}]
        }
        puts $file [format "%s %.4f %s%s" $command $value $options $objects]
        incr replaced
    }
}
close $file
file delete $written
puts "handoff_sdc: $::env(HANDOFF_SDC): $replaced port delays written as numbers"
