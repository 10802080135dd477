export PROJECT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR := $(abspath $(PROJECT_FLOW_DIR)/..)

export DESIGN_NAME = pts_tile
export DESIGN_NICKNAME = pts_tile
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/pts_pkg.sv $(PROJECT_DIR)/rtl/pts_clock_gate.sv $(PROJECT_DIR)/rtl/pts_prefix_adder.sv $(PROJECT_DIR)/rtl/pts_lane.sv $(PROJECT_DIR)/rtl/pts_tile.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/pts_tile.sdc

# libraries: slow corner for setup, fast for hold, LVT first for flops and clock buffers
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# floorplan: outline at OUTLINE_ASPECT (width over height) and OUTLINE_UTILIZATION of the
# synthesized area, frozen into DIE_AREA and CORE_AREA once the RTL is frozen
export OUTLINE_UTILIZATION = 0.56
export OUTLINE_ASPECT = 1.5
export OUTLINE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/pts_tile/outline.tcl
# frozen for release 4.0 from release 3.0's RTL freeze (commit f5ff203): 4,259.2 um2 with flops as scan
# flops; release 2.0's outline was 112.806 x 75.060 um
export DIE_AREA = 0 0 109.674 72.900
export CORE_AREA = 1.080 1.080 108.594 71.820
export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/pts_tile/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_FLOW_DIR)/pts_tile/pins.tcl
export PDN_TCL = $(PROJECT_FLOW_DIR)/pts_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement, scan chains stitched by location after global placement
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/scan_stitch.tcl
# spare cells, added by the stitch hook once the chains are made (flow/spares.tcl), beside the lane
# control: the tracking and clock-enable registers and the clock gates; ASAP7 has no two-input mux,
# so AO22 with a spare inverter on the select stands for one
export SPARE_CELLS = INVx1_ASAP7_75t_R:80 NAND2x1_ASAP7_75t_R:60 NOR2x1_ASAP7_75t_R:60 AO22x1_ASAP7_75t_R:40 SDFHx1_ASAP7_75t_R:60
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_NEAR = valid_at* last_at* pass_at* reset* *u_gate_*
export PRE_RESIZE_TCL = $(PROJECT_FLOW_DIR)/pts_tile/resize.tcl
export PLACE_DENSITY = 0.62
export TNS_END_PERCENT = 100

# clock tree: skew bounded for the port budgets, timing repaired in the hook once the tree is built
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/pts_tile/cts.tcl
# the tree is built of BUFx4 to BUFx8, since the whole list puts BUFx10 to BUFx24 on nets of one to six
# loads near the root, and the tile's gated branches are short
export CTS_ARGS = -max_skew 30 -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/pts_tile/post_cts.tcl
export HOLD_SLACK_MARGIN = 10
# Vt recovery after the ECO stage: SLVT cells go back to RVT while setup at SS keeps 12 ps at 833 ps,
# since sign-off of release 3.0 read the 1.2 GHz grade 4.8 ps above the flow's own slack
export VT_SETUP_FLOOR = 12
export SKIP_BUFFER_REMOVAL = 1

export NUM_CORES = 8
