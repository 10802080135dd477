# hold slack at FF of every endpoint of the top, in the top's own timing (tile and SRAM views) or
# flat (the tile netlist and parasitics under each instance), for hold_classes.py to compare
# Each tile input pin also gets the worst hold slack of the paths through it, since flat timing has no
# endpoint there.

set platform $::env(PLATFORM_DIR)
set view $::env(HOLD_VIEW)
set out [open $::env(HOLD_OUT) w]

foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*]] 0]
    }
}
foreach lib $::env(HOLD_MACRO_LIBS) {
    read_liberty $lib
}
foreach netlist $::env(HOLD_NETLISTS) {
    read_verilog $netlist
}
link_design pts_top

set tiles [get_cells -filter "ref_name == pts_tile"]
if {[llength $tiles] != 8} {
    error "hold_classes: [llength $tiles] tile instances, not 8"
}
read_spef $::env(HOLD_SPEF)
if {$view eq "flat"} {
    foreach tile $tiles {
        read_spef -path [get_full_name $tile] $::env(HOLD_TILE_SPEF)
    }
}

set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
set ::CORE_PERIOD_PS $::env(CORE_PERIOD_PS)
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

proc name {object} {
    if {$object eq "NULL" || $object eq ""} {
        return -
    }
    return [get_full_name $object]
}

# every endpoint's worst hold path, with its startpoint
set count 0
foreach path [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1 \
                  -unique_paths_to_endpoint] {
    puts $out [format "end\t%s\t%.2f\t%s" [name [get_property $path endpoint]] [get_property $path slack] \
        [name [get_property $path startpoint]]]
    incr count
}
if {!$count} {
    error "hold_classes: no hold paths"
}

# tile inputs: the worst hold path through each
foreach tile $tiles {
    foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
        set paths [find_timing_paths -path_delay min -through $pin -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            puts $out [format "through\t%s\t%.2f\t%s\t%s" [get_full_name $pin] [get_property $path slack] \
                [name [get_property $path startpoint]] [name [get_property $path endpoint]]]
        } else {
            puts $out [format "through\t%s\t-\t-\t-" [get_full_name $pin]]
        }
    }
}
puts "hold_classes: $view $::SIGNOFF_MODE $::CORE_PERIOD_PS ps, $count endpoints, worst hold [format %.2f [worst_slack -min]] ps"
close $out
