export PROJECT_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export PROJECT_DIR := $(abspath $(PROJECT_FLOW_DIR)/..)

export DESIGN_NAME = pts_top
export DESIGN_NICKNAME = pts_top
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/pts_top.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/pts_top.sdc

# libraries: slow corner for setup, fast for hold, LVT first for flops and clock buffers
# the SRAM has a typical view only, read at both corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SRAM_LIB = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export SRAM_LEF = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef

# tile views: the tile flow's once written, else the provisional ones
TILE_VIEWS ?= $(if $(wildcard $(PROJECT_DIR)/build/views/pts_tile.lef),$(PROJECT_DIR)/build/views,$(PROJECT_DIR)/build/pts_top/provisional)
export TILE_LEF = $(TILE_VIEWS)/pts_tile.lef
export ADDITIONAL_LEFS = $(SRAM_LEF) $(TILE_LEF)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/pts_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIB) $(TILE_VIEWS)/pts_tile_fast.lib
# the SRAM has no layout; the tile's GDS is merged as the hardened block, from a copy whose own
# cells carry the tile's name (tools/top.mk), since the merge joins cells of one name
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(PROJECT_DIR)/build/pts_top/tile_gds/pts_tile.gds

# floorplan: two rows of four tiles about a spine, sized from the tile outline; the plan derives each
# dimension (channels and margins taken down from 10, 8 and 4 um in release 4.0)
export TOP_CHANNEL = 5.4
export TOP_SPINE = 40
export TOP_MARGIN_X = 4
export TOP_MARGIN_Y = 2.16
# SRAM pairs: pair A starts 2.7 um east of the pins that tiles 0 and 7 turn to the spine, whose
# routes would otherwise come down through its channel; pair B stands 120 um further east, with
# the averaging lanes and the feeder between the pairs
export TOP_SRAM_CLEARANCE = 2.7
export TOP_SRAM_CHANNEL = 16
export TOP_SRAM_PAIR_GAP = 120
TILE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(TILE_LEF) 2>/dev/null)
export DIE_AREA := $(shell echo $(TILE_SIZE) | awk '{printf "0 0 %.3f %.3f", 4 * $$1 + 3 * $(TOP_CHANNEL) + 2 * $(TOP_MARGIN_X), 2 * $$2 + $(TOP_SPINE) + 2 * $(TOP_MARGIN_Y)}')
export CORE_AREA := $(shell echo $(TILE_SIZE) | awk '{printf "1.080 %.3f %.3f %.3f", $(TOP_MARGIN_Y), 4 * $$1 + 3 * $(TOP_CHANNEL) + 2 * $(TOP_MARGIN_X) - 1.08, 2 * $$2 + $(TOP_SPINE) + $(TOP_MARGIN_Y)}')

export POST_FLOORPLAN_TCL = $(PROJECT_FLOW_DIR)/pts_top/floorplan.tcl
export IO_CONSTRAINTS = $(PROJECT_FLOW_DIR)/pts_top/pins.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_FLOW_DIR)/pts_top/macros.tcl
export PDN_TCL = $(PROJECT_FLOW_DIR)/pts_top/pdn.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08

# signals to M7, M8 and M9 carry the grid alone
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PROJECT_FLOW_DIR)/pts_top/fastroute.tcl

# placement, guided at both ends of the spine; scan chains stitched by location after global placement
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/pts_top/regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_FLOW_DIR)/pts_top/scan_stitch.tcl
# spare cells, added by the stitch hook once the chains are made (flow/spares.tcl), beside the register
# file, the packet control and the result path; AO22 with a spare inverter stands for a two-input mux
export SPARE_CELLS = INVx1_ASAP7_75t_R:40 NAND2x1_ASAP7_75t_R:30 NOR2x1_ASAP7_75t_R:30 AO22x1_ASAP7_75t_R:20 SDFHx1_ASAP7_75t_R:30
export SPARE_TIE = TIELOx1_ASAP7_75t_R
export SPARE_NEAR = u_registers.* u_packet.* u_result.*
export PLACE_DENSITY = 0.40
export TNS_END_PERCENT = 100

# clock tree: repair runs in the hook, once the SRAM clock pins are back
export SKIP_CTS_REPAIR_TIMING = 1
# SRAM clock pins leave the tree build and rejoin on the register tree
export PRE_CTS_TCL = $(PROJECT_FLOW_DIR)/pts_top/sram_clock_off.tcl
export POST_CTS_TCL = $(PROJECT_FLOW_DIR)/pts_top/sram_clock_on.tcl
# hold margins by path class, from make hold-classes at FF, both grades and both modes, on release 2.0's
# first top (25 ps everywhere) and on one built with 10 ps: the largest drop of hold slack from the flow's
# own timing to sign-off's extraction and to flat timing, among a class's endpoints under 50 ps, with 2 ps
# to spare and the tile's 10 ps at least
#   top flop to flop 5.9 ps, scan shift 5.9, SRAM inputs 5.7: 10 ps
#   tile pins: no endpoint under 50 ps (59.8 ps at the least, drop 16.1 ps at most): 10 ps
#   ports 9.9 ps (scan_en to the SE pins of u_input in shift): 12 ps, the 2 ps as PORT_HOLD_EXTRA_PS
export HOLD_SLACK_MARGIN = 10
export PORT_HOLD_EXTRA_PS = 2

# final report: M8 and M9 get the resistance that the platform leaves out
export PRE_FINAL_REPORT_TCL = $(PROJECT_FLOW_DIR)/pts_top/final_report.tcl

export NUM_CORES = 8
