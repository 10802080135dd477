set platform $::env(PLATFORM_DIR)
set tile_flow $::env(PROJECT_FLOW_DIR)/pts_tile
set out $::env(PROVISIONAL_DIR)
set corner $::env(PROVISIONAL_CORNER)

# libraries of one corner
set tag [dict get {slow SS fast FF} $corner]
foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
    }
}

if {$::env(TILE_ODB) ne "" && [file exists $::env(TILE_ODB)]} {
    # the tile flow's own floorplan or placement
    read_db $::env(TILE_ODB)
} else {
    # the synthesized netlist through the tile flow's outline, pin, band and grid hooks
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_verilog $::env(TILE_NETLIST)
    link_design pts_tile

    set config [open $tile_flow/config.mk]
    foreach line [split [read $config] \n] {
        if {[regexp {^export (OUTLINE_\w+) = (\S+)} $line -> name value]} {
            set ::env($name) $value
        }
    }
    close $config
    unset -nocomplain ::env(DIE_AREA) ::env(CORE_AREA)
    source $tile_flow/outline.tcl
    initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site asap7sc7p5t
    source $platform/openRoad/make_tracks.tcl
    source $tile_flow/floorplan.tcl
    source $tile_flow/pins.tcl
    source $tile_flow/pdn.tcl
    pdngen
}

# views
# the tile SDC sets no driving cell on clk, so no clock-port cell delay enters the arcs
source $platform/setRC.tcl
read_sdc $::env(TILE_SDC)
set stage [regexp -inline {^\d} [file tail $::env(TILE_ODB)]]
set spef [file rootname $::env(TILE_ODB)].spef
if {$stage ne "" && $stage >= 4} {
    set_propagated_clock [all_clocks]
}
if {$stage ne "" && $stage >= 6 && [file exists $spef]} {
    read_spef $spef
} elseif {$stage ne "" && $stage >= 3} {
    estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name pts_tile_$corner $out/pts_tile_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/pts_tile.lef
}
