# gatesyn tools/synth.tcl
# settings come from the environment that tools/flow.mk exports

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# slow corner, mixed threshold voltages
# LVT comes first and gives the flops and clock buffers, as in the flow's ASAP7_USE_VT
foreach vt {L R SL} {
    set tag [dict get {L LVT R RVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE SEQ} {
        lappend libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}_SS_nldm_*.lib*]
    }
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_liberty {*}$libs
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}$lefs

# cells barred
# DFFHQx4 has no scan twin, and every other flop must become an SDFH later, so only DFFHQN is left
set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# registers stay as written, so the RTL and the netlist pair register by register
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

if {$::env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy -in_place {*}$::env(SYNTH_KEEP)
}

foreach {name value} $::env(SYNTH_PARAMS) {
    read_rtl -parameter $name=$value
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -effort $::env(SYNTH_EFFORT)

write_netlist $out/$top.v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 10 -group_path_count 10 > $out/checks.txt
report_results
