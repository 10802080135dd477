# Vt recovery on a copy of a routed database: timing loaded as at sign-off, recovery, then the
# result written as DEF and netlist for the Vt count and flat timing

set platform $::env(PLATFORM_DIR)

define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
    foreach vt {LVT RVT SLVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -corner $corner [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*]] 0]
        }
    }
}
read_db $::env(VT_ODB)
set ::clock_tree_built 1
set ::SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $::env(VT_SDC)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(VT_SPEF)
}

source [file join [file dirname [info script]] vt_mix_recovery.tcl]

write_def $::env(VT_OUT)/recovered.def
write_verilog $::env(VT_OUT)/recovered.v
