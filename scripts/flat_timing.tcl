# a level and the blocks inside it timed flat, with each block's parasitics read under its instances
# setup and hold at the slow and fast corners for one mode; any negative slack fails

set platform $::env(PLATFORM_DIR)
set top $::env(FLAT_TOP)
set report $::env(FLAT_REPORT)
set mode $::env(SIGNOFF_MODE)

proc library_name {file} {
    set channel [open $file]
    if {[string match *.gz $file]} {
        zlib push gunzip $channel
    }
    while {[gets $channel line] >= 0 && ![regexp {^\s*library\s*\(\s*"?([^")\s]+)} $line -> name]} {}
    close $channel
    return $name
}

# libraries by corner, which define_scene below gives each corner
foreach corner {slow fast} tag {SS FF} {
    set libraries($corner) {}
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            set file [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
            read_liberty $file
            lappend libraries($corner) [library_name $file]
        }
    }
    foreach lib $::env(FLAT_MACRO_LIBS) {
        read_liberty $lib
        lappend libraries($corner) [library_name $lib]
    }
}

foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
link_design $top

# parasitics: the level's own, then each block's under every instance of it
# Every file goes into one named set, which define_scene then gives both corners, as the flow writes one
# extraction. Read with -corner alone, each file replaced the one before it, and only the last tile kept any.
set blocks {}
set spef_files 0
if {$::env(FLAT_SPEF) ne ""} {
    read_spef -name parasitics $::env(FLAT_SPEF)
    incr spef_files
}
foreach {block spef} $::env(FLAT_BLOCK_SPEFS) {
    foreach inst [get_cells -hierarchical -filter "ref_name == $block"] {
        read_spef -name parasitics -path [get_full_name $inst] $spef
        lappend blocks [get_full_name $inst]
        incr spef_files
    }
}
foreach corner {slow fast} {
    if {$spef_files} {
        define_scene $corner -liberty $libraries($corner) -spef parasitics
    } else {
        define_scene $corner -liberty $libraries($corner)
    }
}
set blocks [lsort -unique $blocks]
puts "flat_timing: scenes [sta::scenes]"

# every driver without parasitics must drive nothing: an output left open, such as a full adder's
# unused carry, has no net to annotate, but a driver with loads and no parasitics is a file missing
report_parasitic_annotation -name parasitics -report_unannotated > $report.annotation
set channel [open $report.annotation]
set unannotated 0
set loaded {}
foreach line [split [read $channel] \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    incr unannotated
    set pin [get_pins -quiet $name]
    if {[llength $pin]} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        error "flat_timing: unannotated driver $name not found"
    }
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
        lappend loaded $name
    }
}
close $channel
puts "flat_timing: $unannotated drivers without parasitics, [llength $loaded] of them with loads"
foreach name [lrange $loaded 0 9] {
    puts "flat_timing: no parasitics on the loaded net of $name"
}
puts "flat_timing: $top with [llength $blocks] block instances: $blocks"
if {$::env(FLAT_SPEF) eq ""} {
    puts "flat_timing: note: no parasitics for the nets of $top itself"
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $mode
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

check_setup -verbose > $report.check_setup
foreach {kind corner} {max slow min fast max fast min slow} {
    report_checks -path_delay $kind -corner $corner -group_path_count 5 -fields {slew cap} -digits 1 \
        > $report.$kind.$corner
}

# paths that cross a block's boundary
if {[llength $blocks]} {
    set boundary [get_pins -of_objects [get_cells $blocks] -filter "direction != internal"]
    foreach {kind corner} {max slow min fast} {
        report_checks -path_delay $kind -corner $corner -through $boundary -group_path_count 5 -digits 1 \
            > $report.boundary.$kind.$corner
    }
}

set failures [expr {[llength $loaded] > 0}]
set out [open $report w]
if {[llength $loaded]} {
    set line "flat_timing: $top $mode FAIL [llength $loaded] drivers with loads have no parasitics"
    puts $line
    puts $out $line
}
foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set setup_tns [total_negative_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    set hold_tns [total_negative_slack -min -corner $corner]
    set line [format "flat_timing: %s %s %s setup wns %.1f ps tns %.1f ps, hold wns %.1f ps tns %.1f ps" \
        $top $mode $corner $setup $setup_tns $hold $hold_tns]
    if {$setup < 0 || $hold < 0} {
        incr failures
        append line " FAIL"
    }
    puts $line
    puts $out $line
}
if {[llength $blocks]} {
    foreach {kind corner} {max slow min fast} {
        set paths [find_timing_paths -path_delay $kind -corner $corner -through $boundary]
        if {[llength $paths]} {
            set line [format "flat_timing: %s %s %s worst %s slack across block boundaries %.1f ps" \
                $top $mode $corner [dict get {max setup min hold} $kind] [get_property [lindex $paths 0] slack]]
            puts $line
            puts $out $line
        }
    }
}
close $out

if {$failures} {
    exit 1
}
