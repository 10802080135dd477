# times in ps, capacitance in fF (asap7 libraries)

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "pts_tile.sdc: SIGNOFF_MODE must be func or shift, not '$mode'"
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
    error "pts_tile.sdc: CORE_PERIOD_PS must be 833 or 1000, not '$func_period'"
}

# core clock
if {$mode eq "func"} {
    set period $func_period
} else {
    set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# test ports
# scan_en is left free in shift and timed as data, because a clock gate whose SE is held at 1 passes
# no rising edge in the timer and would leave the gated registers untimed
if {$mode eq "func"} {
    # scan_en only drives the clock-gate test enables (and scan enables after stitching), and the top holds it low outside test
    set_case_analysis 0 [get_ports scan_en]
}

# port electrical
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets
# every input is captured by a tile register and every output leaves one, so 35% of the period
# is left inside the tile on each side and the rest goes to the neighbour and the wiring between
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.65 * $period}]

# broadcast and control, south edge
set south_inputs [get_ports {bc_* rst_n tile_index*}]
set_input_delay {*}$outside -max $budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs

# chain, west edge in and east edge out
set_input_delay {*}$outside -max $budget [get_ports chain_in_*]
set_input_delay {*}$outside -min 0 [get_ports chain_in_*]
set_output_delay {*}$outside -max $budget [get_ports chain_out_*]
set_output_delay {*}$outside -min 0 [get_ports chain_out_*]

# partial sum, south edge
set_output_delay {*}$outside -max $budget [get_ports psum_*]
set_output_delay {*}$outside -min 0 [get_ports psum_*]

# scan, south edge
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
