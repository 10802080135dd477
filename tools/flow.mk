# synthesis runs gatesyn on tools/synth.tcl, layout runs the ORFS flow with laypnr in place of openroad

GATESYN := $(shell command -v gatesyn)
LAYPNR := $(shell command -v laypnr)
OPENROAD := $(shell command -v openroad)

# flops without scan twins, latches and the platform's crowding cells are barred; scan flops are
# barred in synthesis only, so that repair may size them once the floorplan hook has swapped them in
DONT_USE_LAYOUT := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*
DONT_USE_SYNTH := $(DONT_USE_LAYOUT) SDF*

SYNTH_EFFORT ?= high
TILE_KEEP ?=

TILE_NETLIST := $(TILE_BUILD)/synth/pts_tile.v
TILE_RESULTS := $(TILE_BUILD)/results/asap7/pts_tile/base
TILE_REPORTS := $(TILE_BUILD)/reports/asap7/pts_tile/base

.PHONY: synth-tile tile-inputs place-tile cts-tile route-tile eco-tile vt-tile finish-tile timing-tile floorplan-check floorplan-case picture-tile

synth-tile: $(TILE_NETLIST)

$(TILE_NETLIST): $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=pts_tile SYNTH_OUT=$(@D) SYNTH_RTL="$(TILE_RTL)" SYNTH_PARAMS="LANES $(LANES)" \
	SYNTH_SDC=$(TILE_SDC) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP="$(TILE_KEEP)" \
	SYNTH_DONT_USE="$(DONT_USE_SYNTH)" SIGNOFF_MODE=func \
	$(GATESYN) tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(@D)/synth.log || true

# the ORFS flow is told that its own synthesis results are old (-o), and takes the netlist above
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(abspath flow/pts_tile/config.mk) WORK_HOME=$(abspath $(TILE_BUILD)) \
	OPENROAD_EXE=$(LAYPNR) SYNTH_NETLIST_FILES=$(abspath $(TILE_NETLIST)) \
	DONT_USE_CELLS="$(DONT_USE_LAYOUT)" NUM_CORES=$(THREADS) SIGNOFF_MODE=$(SIGNOFF_MODE) \
	-o $(abspath $(TILE_RESULTS))/1_2_yosys.v -o $(abspath $(TILE_RESULTS))/1_2_yosys.sdc

# a new netlist, SDC or flow setting starts the layout afresh; the settings are compared by content,
# since a build folder kept from an earlier checkout has newer dates than its inputs
TILE_FLOW_FILES := $(sort $(wildcard flow/pts_tile/*)) $(sort $(wildcard flow/*.tcl))

tile-inputs: $(TILE_NETLIST) $(TILE_SDC)
	mkdir -p $(TILE_RESULTS)
	cat $(TILE_FLOW_FILES) | sha256sum > $(TILE_BUILD)/flow.sha256
	if ! cmp -s $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v || ! cmp -s $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc \
	    || ! cmp -s $(TILE_BUILD)/flow.sha256 $(TILE_RESULTS)/flow.sha256; then \
	    rm -f $(TILE_RESULTS)/*; \
	    cp $(TILE_NETLIST) $(TILE_RESULTS)/1_2_yosys.v; \
	    cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc; \
	    cp $(TILE_BUILD)/flow.sha256 $(TILE_RESULTS)/flow.sha256; \
	fi

place-tile: tile-inputs
	$(TILE_ORFS) place
	for mode in func shift; do \
	    cd $(abspath $(TILE_BUILD)) && PLACE_ODB=$(abspath $(TILE_RESULTS))/3_place.odb PLACE_DEF=$(abspath $(TILE_RESULTS))/3_place.def \
	    PLACE_SDC=$(abspath $(TILE_SDC)) SIGNOFF_MODE=$$mode PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(LAYPNR) --no-guess --allow STA-1122,STA-1556 -exit -threads $(THREADS) $(abspath flow/check_place.tcl) \
	    > check_place_$$mode.log 2>&1 || { tail -30 check_place_$$mode.log; exit 1; }; \
	    grep -E "^(worst slack|tns|placement checks)" check_place_$$mode.log; \
	done

cts-tile: place-tile
	$(TILE_ORFS) cts

route-tile: cts-tile
	$(TILE_ORFS) route

# engineering change on the routed and filled tile (flow/eco.tcl): what it repairs replaces the
# flow's 5_route.odb, and with nothing to repair 5_route.odb is the routed database as it was
ECO_FILL_CELLS = $(shell $(TILE_ORFS) print-FILL_CELLS | sed -n 's/^FILL_CELLS: //p')

# $(1) results, $(2) reports, $(3) SDC, $(4) hold margin in ps, $(5) macro views with CORNER for the corner
eco_run = mkdir -p $(2); rm -f $(1)/5_4_eco.odb; \
	ECO_INPUT=$(abspath $(1))/5_3_fillcell.odb ECO_OUTPUT=$(abspath $(1))/5_4_eco.odb ECO_OUT=$(abspath $(2))/5_4_eco \
	ECO_SDC=$(abspath $(3)) ECO_HOLD_MARGIN=$(4) ECO_SETUP_MARGIN=0 ECO_ROUNDS=3 ECO_MACRO_LIBS="$(5)" \
	ECO_FILL_CELLS="$(ECO_FILL_CELLS)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	$(LAYPNR) -exit -threads $(THREADS) flow/eco.tcl > $(2)/5_4_eco.log 2>&1 \
	    || { grep '^eco:' $(2)/5_4_eco.log; tail -5 $(2)/5_4_eco.log; exit 1; }; \
	grep -v '^eco: \(added\|resized\|swapped\) ' $(2)/5_4_eco.rpt; \
	if [ -f $(1)/5_4_eco.odb ]; then cp $(1)/5_4_eco.odb $(1)/5_route.odb; else cp $(1)/5_3_fillcell.odb $(1)/5_route.odb; fi

TILE_HOLD_MARGIN ?= $(shell awk '$$2 == "HOLD_SLACK_MARGIN" {print $$4}' flow/pts_tile/config.mk)

eco-tile: route-tile
	$(call eco_run,$(TILE_RESULTS),$(TILE_REPORTS),$(TILE_SDC),$(TILE_HOLD_MARGIN),)

# Vt recovery on the repaired database (flow/vt_recovery.tcl), which it replaces; the floors are the tile's
TILE_VT_SETUP_FLOOR ?= $(shell awk '$$2 == "VT_SETUP_FLOOR" {print $$4}' flow/pts_tile/config.mk)

vt-tile: eco-tile
	cp $(TILE_RESULTS)/5_route.odb $(TILE_RESULTS)/5_4_eco_before_vt.odb
	VT_INPUT=$(abspath $(TILE_RESULTS))/5_4_eco_before_vt.odb VT_OUTPUT=$(abspath $(TILE_RESULTS))/5_route.odb \
	VT_OUT=$(abspath $(TILE_REPORTS))/5_5_vt VT_SDC=$(abspath $(TILE_SDC)) VT_SETUP_FLOOR=$(TILE_VT_SETUP_FLOOR) \
	VT_HOLD_FLOOR=$(TILE_HOLD_MARGIN) PROJECT_DIR=$(CURDIR) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    $(LAYPNR) -exit -threads $(THREADS) flow/vt_recovery.tcl > $(TILE_REPORTS)/5_5_vt.log 2>&1 \
	    || { grep '^vt_recovery' $(TILE_REPORTS)/5_5_vt.log; tail -5 $(TILE_REPORTS)/5_5_vt.log; exit 1; }
	grep '^vt_recovery' $(TILE_REPORTS)/5_5_vt.log

finish-tile: vt-tile
	$(TILE_ORFS) finish

floorplan-check:
	python3 scripts/check_floorplan.py --def $(TILE_RESULTS)/3_place.def --config flow/pts_tile/config.mk \
	    --netlist $(TILE_NETLIST) --lef-dir $(FLOW_HOME)/platforms/asap7/lef

# a pin off its edge, twice the tile's cells in its frozen outline, and a band of the middle third in microns,
# which holds one M6 track too few, must each fail
floorplan-case:
	! python3 scripts/check_floorplan.py --def tests/cases/floorplan_pin_north.def --config flow/pts_tile/config.mk \
	    --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(TILE_BUILD)/floorplan_case.log
	grep -q "FAIL: pin tile_index\[1\] not on the south edge" $(TILE_BUILD)/floorplan_case.log
	cat $(TILE_NETLIST) $(TILE_NETLIST) > $(TILE_BUILD)/floorplan_case_double.v
	! python3 scripts/check_floorplan.py --def $(TILE_RESULTS)/3_place.def --config flow/pts_tile/config.mk \
	    --netlist $(TILE_BUILD)/floorplan_case_double.v --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(TILE_BUILD)/floorplan_case.log
	grep -q "FAIL: starting utilization .* is over 56% in the frozen outline" $(TILE_BUILD)/floorplan_case.log
	awk '/^DIEAREA/ {width = $$7; height = $$8} /^    - LAYER M6 RECT/ {$$0 = sprintf("    - LAYER M6 RECT ( 0 %d ) ( %d %d ) ;", \
	    height / 3, width, 2 * height / 3)} {print}' $(TILE_RESULTS)/3_place.def > $(TILE_BUILD)/floorplan_case_band.def
	! cmp -s $(TILE_RESULTS)/3_place.def $(TILE_BUILD)/floorplan_case_band.def
	! python3 scripts/check_floorplan.py --def $(TILE_BUILD)/floorplan_case_band.def --config flow/pts_tile/config.mk \
	    --netlist $(TILE_NETLIST) --lef-dir $(FLOW_HOME)/platforms/asap7/lef > $(TILE_BUILD)/floorplan_case.log
	grep -q "FAIL: M6 band holds 379 whole M6 tracks, fewer than a third of the tile's (380)" $(TILE_BUILD)/floorplan_case.log

picture-tile:
	mkdir -p runs
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(abspath $(TILE_RESULTS))/3_place.def PICTURE=$(abspath runs/pts_tile_place.png) \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(OPENROAD) -exit -threads $(THREADS) flow/picture.tcl
	convert runs/pts_tile_place.png -colors 32 runs/pts_tile_place.png

# timing of a saved stage in both modes (STAGE = 3_place, 4_cts or 5_route)
STAGE ?= 4_cts
timing-tile:
	for mode in func shift; do \
	    TIMING_ODB=$(abspath $(TILE_RESULTS))/$(STAGE).odb TIMING_SDC=$(abspath $(TILE_SDC)) SIGNOFF_MODE=$$mode \
	    TIMING_CLOCK_TREE=$(if $(filter 4_% 5_% 6_%,$(STAGE)),1,0) TIMING_PARASITICS=$(if $(filter 5_% 6_%,$(STAGE)),extract,placement) TIMING_REPORT=$(abspath $(TILE_REPORTS))/$(STAGE)_$$mode.timing \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYPNR) -exit -threads $(THREADS) flow/report_timing.tcl \
	    > $(TILE_BUILD)/timing_$(STAGE)_$$mode.log 2>&1 || { tail -20 $(TILE_BUILD)/timing_$(STAGE)_$$mode.log; exit 1; }; \
	    cat $(TILE_REPORTS)/$(STAGE)_$$mode.timing; \
	done
