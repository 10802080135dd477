# release 2.1 on release 2.0's spares: the error counters hold at 0xFFFF, and REVISION reads 0x0000_0102
#
# a reference names a net of the start database: {pin CELL PIN} is the net on that pin, {new NAME}
# a new net eco_NAME. Each spare gives its master and place in the start, so that a rebuilt start
# that differs stops the ECO.

# enable of an error counter's clock gate: (event & ~full) | reset, as enable & (~full | reset)
# full is count[14:0] all ones, which the incrementer already forms (low), with count[15]'s QN
set eco_spares {
    {spare_nor2_13 NOR2x1_ASAP7_75t_R 337.554 101.25
        {A {pin remap2766 Y} B {pin {u_registers.u_timeout_count.count[15]$_DFF_P_} QN}} {Y {new timeout_full}}}
    {spare_nand2_13 NAND2x1_ASAP7_75t_R 334.476 99.9
        {A {new timeout_full} B {pin rebuffer790 Y}} {Y {new timeout_open}}}
    {spare_ao22_13 AO22x1_ASAP7_75t_R 338.85 99.9
        {A1 {pin u_registers.u_timeout_count.u_gate.u_icg ENA} A2 {new timeout_open}} {Y {new timeout_enable}}}

    {spare_nor2_22 NOR2x1_ASAP7_75t_R 340.794 103.95
        {A {pin _09984_ Y} B {pin {u_registers.u_marker_errors.count[15]$_DFF_P_} QN}} {Y {new marker_full}}}
    {spare_nand2_22 NAND2x1_ASAP7_75t_R 341.874 105.3
        {A {new marker_full} B {pin load_slew6168 Y}} {Y {new marker_open}}}
    {spare_ao22_14 AO22x1_ASAP7_75t_R 352.89 99.36
        {A1 {pin u_registers.u_marker_errors.u_gate.u_icg ENA} A2 {new marker_open}} {Y {new marker_enable}}}

    {spare_nor2_14 NOR2x1_ASAP7_75t_R 350.73 102.33
        {A {pin _09946_ Y} B {pin {u_registers.u_drop_count.count[15]$_DFF_P_} QN}} {Y {new drop_full}}}
    {spare_inv_9 INVx1_ASAP7_75t_R 351.918 93.15
        {A {pin _09060_ B}} {Y {new drop_event_n}}}
    {spare_nor2_9 NOR2x1_ASAP7_75t_R 349.866 92.34
        {A {new drop_event_n} B {new drop_full}} {Y {new drop_counted}}}

    {spare_ao22_8 AO22x1_ASAP7_75t_R 356.238 96.12
        {A1 {pin _09386_ A1} A2 {pin _09379_ Y}} {Y {new revision_bit1}}}
}

# pins moved to another net
# REVISION bit 0: the AND4 that forms read data bit 0 (low) loses its address 0x0A term, which the
# AND4's pin C takes twice; bit 1: the AO32 that forms bit 1 (low) gains it through spare_ao22_8
set eco_rewires {
    {u_registers.u_timeout_count.u_gate.u_icg ENA {new timeout_enable}}
    {u_registers.u_marker_errors.u_gate.u_icg ENA {new marker_enable}}
    {_09060_ B {new drop_counted}}
    {_09380_ D {pin _09380_ C}}
    {_09386_ A1 {new revision_bit1}}
}

# new nets and nets that lose a pin are routed on M2 to M4; M4 and V3 change anyway, since three nets
# that lose a pin had wire on M4
set eco_layers M2-M4

# nets that the router may move to make way, beyond those that the change touches
set eco_moved_nets 5
