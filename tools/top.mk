# pts_top: synthesis by gatesyn on tools/synth.tcl with the tiles and SRAMs as library cells,
# layout by the ORFS flow on laypnr, pictures by openroad

TOP_BUILD := $(BUILD)/pts_top
TOP_SDC := constraints/pts_top.sdc
TOP_RTL = $(wildcard rtl/pts_pkg.sv) $(filter-out rtl/pts_pkg.sv rtl/pts_lane.sv rtl/pts_tile.sv,$(wildcard rtl/pts_*.sv))
TOP_NETLIST ?= $(TOP_BUILD)/synth/pts_top.v
TOP_RESULTS := $(TOP_BUILD)/results/asap7/pts_top/base
TOP_REPORTS := $(TOP_BUILD)/reports/asap7/pts_top/base
TOP_LOGS := $(TOP_BUILD)/logs/asap7/pts_top/base
PROVISIONAL := $(TOP_BUILD)/provisional
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

# tile views: the tile flow's in build/views once written, else provisional ones from the tile netlist
TILE_VIEWS ?= $(if $(wildcard $(BUILD)/views/pts_tile.lef),$(BUILD)/views,$(PROVISIONAL))

.PHONY: provisional-tile synth-top top-inputs place-top cts-top grt-top route-top eco-top finish-top timing-top timing-top-cts \
	picture-top picture-top-routed floorplan-check-top floorplan-case-top scan-check-top

provisional-tile: $(PROVISIONAL)/pts_tile.lef

# from the tile flow's latest database (routed, clock tree, placed or floorplan), else from its netlist
TILE_ODB = $(firstword $(wildcard $(addprefix $(TILE_RESULTS)/,6_final.odb 4_cts.odb 3_place.odb 2_floorplan.odb)))

$(PROVISIONAL)/pts_tile.lef: $(TILE_NETLIST) $(TILE_SDC) $(TILE_ODB) flow/pts_top/provisional_tile.tcl \
		flow/pts_tile/config.mk flow/pts_tile/outline.tcl flow/pts_tile/floorplan.tcl flow/pts_tile/pins.tcl \
		flow/pts_tile/pdn.tcl
	mkdir -p $(@D)
	for corner in fast slow; do \
	    PROJECT_FLOW_DIR=$(abspath flow) PLATFORM_DIR=$(PLATFORM_DIR) PROVISIONAL_DIR=$(abspath $(@D)) \
	    PROVISIONAL_CORNER=$$corner TILE_NETLIST=$(abspath $(TILE_NETLIST)) TILE_SDC=$(abspath $(TILE_SDC)) \
	    TILE_ODB=$(if $(TILE_ODB),$(abspath $(TILE_ODB))) SIGNOFF_MODE=func \
	    $(LAYPNR) -exit -threads $(THREADS) flow/pts_top/provisional_tile.tcl \
	        > $(@D)/$$corner.log 2>&1 || { tail -30 $(@D)/$$corner.log; exit 1; }; \
	done

# the tile and SRAM views are read ahead of the synthesis script's cell libraries; the tile's
# Liberty is in ps, as the cells are, so the time unit stays that of the constraints
synth-top: $(TOP_BUILD)/synth/pts_top.v

$(TOP_BUILD)/synth/pts_top.v: $(TOP_RTL) $(TOP_SDC) tools/synth.tcl $(TILE_VIEWS)/pts_tile.lef
	mkdir -p $(@D)
	SYNTH_TOP=pts_top SYNTH_OUT=$(@D) SYNTH_RTL="$(TOP_RTL)" SYNTH_PARAMS="" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP="" \
	SYNTH_DONT_USE="$(DONT_USE_SYNTH)" SIGNOFF_MODE=func \
	$(GATESYN) -e "read_liberty $(TILE_VIEWS)/pts_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	    "source tools/synth.tcl" > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(@D)/synth.log || true

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/pts_top/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)) \
	OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(TOP_NETLIST)) TILE_VIEWS=$(abspath $(TILE_VIEWS)) \
	TOP_SDC=$(abspath $(TOP_SDC)) DONT_USE_CELLS="$(DONT_USE_LAYOUT)" NUM_CORES=$(THREADS) \
	SIGNOFF_MODE=$(SIGNOFF_MODE)

# the layout starts afresh from each new netlist, SDC, tile view or flow setting, compared by content
TOP_FLOW_FILES := $(sort $(wildcard flow/pts_top/*)) $(sort $(wildcard flow/*.tcl))

top-inputs: $(TOP_NETLIST) $(TOP_SDC) $(TILE_VIEWS)/pts_tile.lef
	mkdir -p $(TOP_RESULTS)
	cat $(TOP_FLOW_FILES) $(TILE_VIEWS)/pts_tile.lef $(TILE_VIEWS)/pts_tile_*.lib | sha256sum > $(TOP_BUILD)/flow.sha256
	if ! cmp -s $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v || ! cmp -s $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc \
	    || ! cmp -s $(TOP_BUILD)/flow.sha256 $(TOP_RESULTS)/flow.sha256; then \
	    rm -f $(TOP_RESULTS)/*; \
	    cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v; \
	    cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc; \
	    cp $(TOP_BUILD)/flow.sha256 $(TOP_RESULTS)/flow.sha256; \
	fi

place-top: top-inputs
	$(TOP_ORFS) do-1_synth do-floorplan do-place

cts-top:
	$(TOP_ORFS) do-cts

# global route, as a look ahead at congestion around the SRAMs; the final congestion table's Total line
# gives the overflow left (H / V / total), and GRT-9010 appears only when some is left, since the
# router prints no progress line for the round that clears the last track
grt-top:
	$(TOP_ORFS) do-grt
	grep -E "GRT-9010|GRT-9011|^Total " $(TOP_LOGS)/5_1_grt.log

# detailed routing and filler cells on the global route of grt-top, whose overflow left is printed first
route-top:
	grep -E "GRT-9010|^Total " $(TOP_LOGS)/5_1_grt.log
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	grep -E "DRT-0199" $(TOP_LOGS)/5_2_route.log | tail -1

# engineering change on the routed and filled top (flow/eco.tcl), with the tiles' and SRAM's views
TOP_HOLD_MARGIN ?= $(shell awk '$$2 == "HOLD_SLACK_MARGIN" {print $$4}' flow/pts_top/config.mk)
eco-top: export PORT_HOLD_EXTRA_PS = $(shell awk '$$2 == "PORT_HOLD_EXTRA_PS" {print $$4}' flow/pts_top/config.mk)

eco-top:
	$(call eco_run,$(TOP_RESULTS),$(TOP_REPORTS),$(TOP_SDC),$(TOP_HOLD_MARGIN),$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(abspath $(TILE_VIEWS))/pts_tile_CORNER.lib)

# final reports, parasitics, DEF and the GDS with the tile's GDS merged in, from a copy whose own
# cells carry the tile's name
TILE_GDS_COPY := $(TOP_BUILD)/tile_gds/pts_tile.gds

$(TILE_GDS_COPY): $(TILE_RESULTS)/6_final.gds scripts/top_tile_gds.py
	mkdir -p $(@D)
	python3 scripts/top_tile_gds.py $< $@

finish-top: $(TILE_GDS_COPY)
	$(TOP_ORFS) do-finish do-gds
	ls -l $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.spef

# setup at SS and hold at FF with the SDC's derates on the placed design; also writes its DEF
timing-top:
	cd $(TOP_BUILD) && PLACE_ODB=$(abspath $(TOP_RESULTS))/3_place.odb PLACE_SDC=$(abspath $(TOP_SDC)) \
	    TILE_VIEWS=$(abspath $(TILE_VIEWS)) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func \
	    $(LAYPNR) -exit -threads $(THREADS) $(abspath scripts/top_timing.tcl) > timing.log 2>&1 \
	    || { tail -30 timing.log; exit 1; }
	grep -E "^(top_timing|wns|tns|hold)" $(TOP_BUILD)/timing.log

# the same once the tree is built, with propagated clocks
timing-top-cts:
	cd $(TOP_BUILD) && PLACE_ODB=$(abspath $(TOP_RESULTS))/4_cts.odb PLACE_SDC=$(abspath $(TOP_SDC)) \
	    TILE_VIEWS=$(abspath $(TILE_VIEWS)) PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func PROPAGATED_CLOCKS=1 \
	    $(LAYPNR) -exit -threads $(THREADS) $(abspath scripts/top_timing.tcl) > timing_cts.log 2>&1 \
	    || { tail -30 timing_cts.log; exit 1; }
	grep -E "^top_timing" $(TOP_BUILD)/timing_cts.log

picture-top: timing-top
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(TOP_RESULTS))/3_place.def PICTURE=$(abspath runs/pts_top_place.png) \
	TILE_LEF=$(abspath $(TILE_VIEWS))/pts_tile.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -exit -threads $(THREADS) scripts/top_picture.tcl

# small picture of the routed top, from its final DEF
picture-top-routed:
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(TOP_RESULTS))/6_final.def PICTURE=$(abspath runs/pts_top_routed.png) \
	TILE_LEF=$(abspath $(TILE_VIEWS))/pts_tile.lef PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -exit -threads $(THREADS) scripts/top_picture.tcl
	convert runs/pts_top_routed.png -colors 32 runs/pts_top_routed.png

# the placed top held to the floorplan, and its scan chains traced
# the routed DEF's M6 wires and straps are held to the bands once it exists
floorplan-check-top: timing-top
	python3 scripts/top_floorplan_check.py --def $(TOP_RESULTS)/3_place.def --config flow/pts_top/config.mk \
	    --tile-lef $(TILE_VIEWS)/pts_tile.lef --sram-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    $(if $(wildcard $(TOP_RESULTS)/6_final.def),--routed-def $(TOP_RESULTS)/6_final.def)

# a north band of the row's middle third in microns holds one M6 track too few and must fail
floorplan-case-top: timing-top
	tile_y=$$(awk '$$3 == "pts_tile" && $$4 == "+" && $$8 > max {max = $$8} END {print max}' $(TOP_RESULTS)/3_place.def); \
	height=$$(awk '$$1 == "SIZE" {print $$4 * 1000; exit}' $(TILE_VIEWS)/pts_tile.lef); \
	awk -v low=$$((tile_y + height / 3)) -v high=$$((tile_y + 2 * height / 3)) -v north=$$tile_y \
	    '/^    - LAYER M6 RECT/ && $$7 > north {$$7 = low; $$11 = high} {print}' $(TOP_RESULTS)/3_place.def > $(TOP_BUILD)/floorplan_case_band.def
	! cmp -s $(TOP_RESULTS)/3_place.def $(TOP_BUILD)/floorplan_case_band.def
	! python3 scripts/top_floorplan_check.py --def $(TOP_BUILD)/floorplan_case_band.def --config flow/pts_top/config.mk \
	    --tile-lef $(TILE_VIEWS)/pts_tile.lef --sram-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef > $(TOP_BUILD)/floorplan_case.log
	grep "north M6 band" $(TOP_BUILD)/floorplan_case.log
	grep -q "FAIL  north M6 band holds 379 whole M6 tracks" $(TOP_BUILD)/floorplan_case.log

scan-check-top:
	CHECK_ODB=$(abspath $(TOP_RESULTS))/3_place.odb PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYPNR) -exit -threads $(THREADS) scripts/top_scan_check.tcl > $(TOP_BUILD)/scan_check.log 2>&1 \
	    || { grep top_scan_check $(TOP_BUILD)/scan_check.log; exit 1; }
	grep top_scan_check $(TOP_BUILD)/scan_check.log
