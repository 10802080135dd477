# times in ps, capacitance in fF (asap7 libraries)

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pts_top.sdc: SIGNOFF_MODE must be func or shift, not '$mode'"
}

# core period: the layout is closed at the 1.2 GHz grade's 833 ps, and the 1.0 GHz grade is judged on
# the same layout with CORE_PERIOD_PS = 1000
if {[info exists ::CORE_PERIOD_PS]} {
    set func_period $::CORE_PERIOD_PS
} elseif {[info exists ::env(CORE_PERIOD_PS)]} {
    set func_period $::env(CORE_PERIOD_PS)
} else {
    set func_period 833
}
if {$func_period ni {833 1000}} {
    error "pts_top.sdc: CORE_PERIOD_PS must be 833 or 1000, not '$func_period'"
}

# core clock and register clock, asynchronous to each other
if {$mode eq "func"} {
    set core_period $func_period
    set config_period 4000
} else {
    set core_period 10000
    set config_period 10000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name clk_cfg -period $config_period [get_ports clk_cfg]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks clk_cfg]
set_clock_uncertainty -hold 10 [get_clocks clk_cfg]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its delays take 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# test ports
# in func the test pins are held low by the chip; in shift test_mode selects the reset pins past
# their synchronizers, and scan_en is left free and timed as data, because a clock gate whose SE is
# held at 1 passes no rising edge in the timer and would leave the gated registers untimed
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports test_mode]
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports test_mode]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets, from the mean clock arrival at the registers
# in shift the tester drives and samples every pin at 40% of the period
# The layout flow sets PORT_HOLD_EXTRA_PS to pad port paths for hold by that much more than the rest
# (flow/pts_top/config.mk gives the figures); sign-off leaves it unset.
if {[info exists ::env(PORT_HOLD_EXTRA_PS)]} {
    set port_hold [expr {-$::env(PORT_HOLD_EXTRA_PS)}]
} else {
    set port_hold 0
}
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival clk_cfg]
proc budget {func_budget period} {
    upvar mode mode
    return [expr {$mode eq "func" ? $func_budget : 0.4 * $period}]
}

# samples and markers: the front end abuts
set stream [get_ports {smp_* mrk_*}]
set_input_delay {*}$core -max [budget 400 $core_period] $stream
set_input_delay {*}$core -min $port_hold $stream

# results: the demodulator control sits across the die
set_output_delay {*}$core -max [budget 550 $core_period] [get_ports res_*]
set_output_delay {*}$core -min $port_hold [get_ports res_*]

# register port on clk_cfg
set_input_delay {*}$config -max [budget 1800 $config_period] [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_input_delay {*}$config -min $port_hold [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set_output_delay {*}$config -max [budget 1800 $config_period] [get_ports {cfg_ack cfg_rdata*}]
set_output_delay {*}$config -min $port_hold [get_ports {cfg_ack cfg_rdata*}]

# resets: each pin goes to the first stage of its own synchronizer, and in shift past it to the registers
set_input_delay {*}$core -max [budget 0 $core_period] [get_ports rst_n]
set_input_delay {*}$core -min $port_hold [get_ports rst_n]
set_input_delay {*}$config -max [budget 0 $config_period] [get_ports rst_cfg_n]
set_input_delay {*}$config -min $port_hold [get_ports rst_cfg_n]

# scan: chains 0 to 3 on clk, chain 4 on clk_cfg
set core_scan [expr {0.4 * $core_period}]
set config_scan [expr {0.4 * $config_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core -max $core_scan $core_scan_in
set_input_delay {*}$core -min $port_hold $core_scan_in
set_output_delay {*}$core -max $core_scan $core_scan_out
set_output_delay {*}$core -min $port_hold $core_scan_out
set_input_delay {*}$config -max $config_scan [get_ports {scan_in[4]}]
set_input_delay {*}$config -min $port_hold [get_ports {scan_in[4]}]
set_output_delay {*}$config -max $config_scan [get_ports {scan_out[4]}]
set_output_delay {*}$config -min $port_hold [get_ports {scan_out[4]}]

# scan_en is a shift-mode input to the scan flops and clock gates of both domains, so it is timed
# against each clock, and the crossing bounds below start at registers so that they leave it alone
if {$mode eq "shift"} {
    set_input_delay {*}$core -max $core_scan [get_ports scan_en]
    set_input_delay {*}$core -min $port_hold [get_ports scan_en]
    set_input_delay {*}$config -max $config_scan -add_delay [get_ports scan_en]
    set_input_delay {*}$config -min $port_hold -add_delay [get_ports scan_en]
}

# crossings
# the request level, the acknowledge level and both resets pass two-stage synchronizers, and address,
# write data and read data are held from request to acknowledge, so one core period bounds every
# path that a register of one clock launches into the other, and hold is not checked on it
set config_registers [all_registers -clock clk_cfg]
set core_registers [all_registers -clock clk]
set_max_delay -ignore_clock_latency -from $config_registers -to [get_clocks clk] $func_period
set_false_path -hold -from $config_registers -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from $core_registers -to [get_clocks clk_cfg] $func_period
set_false_path -hold -from $core_registers -to [get_clocks clk_cfg]

# the reset pins are asynchronous at the chip in func, and the tester holds them inactive while the
# chains shift, so in both modes one core period bounds them up to the first synchronizer stage (in
# shift, past it to the reset registers) and hold is not checked on them
set_max_delay -ignore_clock_latency -from [get_ports {rst_n rst_cfg_n}] $core_period
set_false_path -hold -from [get_ports {rst_n rst_cfg_n}]
