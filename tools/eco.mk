# ECOs of pts_top on its routed database
# A patch in eco/ (ECO_PATCH) is applied to a copy of the sources, whose top gatesyn synthesizes. A
# functional ECO (release 1.1) builds new cones in laypnr; a metal-only ECO (release 2.1) rewires the
# spares that a map in flow/pts_top names (ECO_MAP). The ORFS flow then writes the final reports and
# GDS as the variant ECO_VARIANT.

ECO_PATCH ?=
ECO_VARIANT ?= eco
ECO_MAP ?=
ECO_CONFIG ?=
ECO_DESIGN ?=
ECO_BUILD := $(BUILD)/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_NETLIST := $(ECO_BUILD)/synth/pts_top.v
ECO_RESULTS := $(TOP_BUILD)/results/asap7/pts_top/$(ECO_VARIANT)
ECO_REPORTS := $(TOP_BUILD)/reports/asap7/pts_top/$(ECO_VARIANT)
ECO_CHECKS := $(CHECKS)/$(ECO_VARIANT)
ECO_BASE_VIEWS := $(VIEWS)
ECO_VIEWS := $(VIEWS)/$(ECO_VARIANT)
ECO_START := $(TOP_RESULTS)/6_final.odb
ECO_MACRO_LIBS := $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(abspath $(TILE_VIEWS))/pts_tile_CORNER.lib

.PHONY: eco-source synth-eco eco-cones eco-function eco-timing finish-eco functional-eco eco-frozen \
	views-eco handoff-eco eco-cones-case metal-eco eco-layers metal-eco-all \
	eco-layers-case eco-checks

# patched copy of the sources
eco-source: $(ECO_SRC)/.patched

$(ECO_SRC)/.patched: $(ECO_PATCH) $(wildcard rtl/*.sv rtl/*/*.sv model/*.py tb/* tests/*/* designs/*.json)
	test -n "$(ECO_PATCH)" || { echo "eco-source: ECO_PATCH names no patch"; exit 1; }
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl model tb tests designs $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

ECO_RTL = $(ECO_SRC)/rtl/pts_pkg.sv $(filter-out %/pts_pkg.sv %/pts_lane.sv %/pts_tile.sv,$(wildcard $(ECO_SRC)/rtl/pts_*.sv))

# the changed top, synthesized by the same script and settings as the start's
synth-eco: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_SRC)/.patched $(TOP_SDC) tools/synth.tcl $(TILE_VIEWS)/pts_tile.lef
	mkdir -p $(@D)
	SYNTH_TOP=pts_top SYNTH_OUT=$(@D) SYNTH_RTL="$(ECO_RTL)" SYNTH_PARAMS="" \
	SYNTH_SDC=$(TOP_SDC) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP="" \
	SYNTH_DONT_USE="$(DONT_USE_SYNTH)" SIGNOFF_MODE=func \
	$(GATESYN) -e "read_liberty $(TILE_VIEWS)/pts_tile_slow.lib $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib" \
	    "source tools/synth.tcl" > $(@D)/synth.log 2>&1 || { tail -30 $(@D)/synth.log; exit 1; }
	grep -E "FLOW-04[012]" $(@D)/synth.log || true

# what the change touches: new registers, changed endpoints and the gates of their new cones
eco-cones: $(ECO_BUILD)/cones.tcl

$(ECO_BUILD)/cones.tcl: $(TOP_NETLIST) $(ECO_NETLIST) scripts/eco_cones.py
	python3 scripts/eco_cones.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) \
	    --liberty $(call CHECK_LIBERTY,SS) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/pts_tile_slow.lib \
	    --tcl $@ --report $(ECO_BUILD)/cones.rpt --smt $(ECO_BUILD)/cones.smt2
	grep -v "^eco_cones: new gates " $(ECO_BUILD)/cones.rpt | grep -v "^eco_cones: new register " 

# the cones built on the final database, placed, chained, routed and filled
eco-function: $(ECO_RESULTS)/5_3_fillcell.odb

$(ECO_RESULTS)/5_3_fillcell.odb: $(ECO_START) $(ECO_BUILD)/cones.tcl flow/eco_function.tcl flow/pts_top/fastroute.tcl
	mkdir -p $(@D) $(ECO_REPORTS)
	rm -f $@
	ECO_INPUT=$(abspath $(ECO_START)) ECO_CONES=$(abspath $(ECO_BUILD))/cones.tcl ECO_OUTPUT=$(abspath $@) \
	ECO_OUT=$(abspath $(ECO_REPORTS))/eco_function ECO_SDC=$(abspath $(TOP_SDC)) ECO_MACRO_LIBS="$(ECO_MACRO_LIBS)" \
	ECO_FILL_CELLS="$(ECO_FILL_CELLS)" ECO_FASTROUTE_TCL=$(abspath flow/pts_top/fastroute.tcl) \
	MIN_ROUTING_LAYER=M2 MIN_CLK_ROUTING_LAYER=M4 MAX_ROUTING_LAYER=M7 PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYPNR) -exit -threads $(THREADS) flow/eco_function.tcl > $(ECO_REPORTS)/eco_function.log 2>&1 \
	    || { grep '^eco_function' $(ECO_REPORTS)/eco_function.log; tail -5 $(ECO_REPORTS)/eco_function.log; exit 1; }
	grep -v '^eco_function: \(added\|removed\|chained\) ' $(ECO_REPORTS)/eco_function.rpt
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# the flow's timing stage (flow/eco.tcl) on the changed database, with the start's cells
# held by dont_touch
eco-timing: eco-function
	$(call eco_run,$(ECO_RESULTS),$(ECO_REPORTS),$(TOP_SDC),$(TOP_HOLD_MARGIN),$(ECO_MACRO_LIBS))

# final reports, parasitics, DEF and GDS of the variant
ECO_ORFS = $(TOP_ORFS) FLOW_VARIANT=$(ECO_VARIANT)

finish-eco: $(TILE_GDS_COPY)
	$(ECO_ORFS) do-finish do-gds
	ls -l $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.spef

functional-eco: eco-source synth-eco eco-cones eco-function eco-timing finish-eco eco-frozen

# the [frozen] exceptions of the ECO's own sign-off configuration, written from the ECO's report
eco-frozen: $(ECO_REPORTS)/eco_function.rpt
	python3 scripts/eco_frozen.py --report $< --out $(ECO_BUILD)/pts_top_eco_frozen.toml

# metal-only change: the spares of the map rewired on the final database, only the touched nets routed
# again (flow/eco_spares.tcl); its report lists spares, nets, slack before and after and antennas
metal-eco: $(ECO_RESULTS)/5_route.odb

$(ECO_RESULTS)/5_route.odb: $(ECO_START) $(ECO_MAP) flow/eco_spares.tcl flow/pts_top/fastroute.tcl
	mkdir -p $(@D) $(ECO_REPORTS)
	rm -f $@
	ECO_INPUT=$(abspath $(ECO_START)) ECO_MAP=$(abspath $(ECO_MAP)) ECO_OUTPUT=$(abspath $@) \
	ECO_OUT=$(abspath $(ECO_REPORTS))/eco_spares ECO_SDC=$(abspath $(TOP_SDC)) ECO_MACRO_LIBS="$(ECO_MACRO_LIBS)" \
	ECO_FASTROUTE_TCL=$(abspath flow/pts_top/fastroute.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYPNR) -exit -threads $(THREADS) flow/eco_spares.tcl > $(ECO_REPORTS)/eco_spares.log 2>&1 \
	    || { grep '^eco_spares' $(ECO_REPORTS)/eco_spares.log; tail -5 $(ECO_REPORTS)/eco_spares.log; exit 1; }
	grep -v '^eco_spares: \(tie\|net\) ' $(ECO_REPORTS)/eco_spares.rpt
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc

# wiring and vias of the final DEF against the start's, by layer; fails on a change in a layer that the
# ECO's sign-off configuration freezes
eco-layers:
	python3 scripts/eco_layers.py $(TOP_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    --config $(ECO_CONFIG) | tee $(ECO_REPORTS)/eco_layers.rpt

metal-eco-all: eco-source synth-eco metal-eco finish-eco eco-layers

# the layer comparison on a copy of the final DEF with one M5 wire moved must fail
eco-layers-case:
	mkdir -p $(ECO_CHECKS)
	awk '!done && /^ *(\+ ROUTED|NEW) M5 \( / {sub(/\( [0-9]+ /, "( 1000 "); done = 1} {print}' \
	    $(ECO_RESULTS)/6_final.def > $(ECO_CHECKS)/m5_moved.def
	! cmp -s $(ECO_RESULTS)/6_final.def $(ECO_CHECKS)/m5_moved.def
	! python3 scripts/eco_layers.py $(TOP_RESULTS)/6_final.def $(ECO_CHECKS)/m5_moved.def \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --config $(ECO_CONFIG) > $(ECO_CHECKS)/layers_case.log
	cat $(ECO_CHECKS)/layers_case.log
	grep -q "^eco_layers: FAIL, frozen layers changed: .*M5" $(ECO_CHECKS)/layers_case.log

# the project's own checks on the ECO's layout: floorplan with the routed bands (the placement is the
# start's, which sign-off's frozen check holds), scan shift with the chain lengths of the start, four-state
# reset on the patched RTL, Vt mix with leakage, flat timing and hold classes at both grades
ECO_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_SUB = $(MAKE) --no-print-directory CHECKS=$(ECO_CHECKS)

eco-checks: timing-top
	python3 scripts/top_floorplan_check.py --def $(TOP_RESULTS)/3_place.def --config flow/pts_top/config.mk \
	    --tile-lef $(TILE_VIEWS)/pts_tile.lef --sram-lef $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
	    --routed-def $(ECO_RESULTS)/6_final.def
	$(MAKE) --no-print-directory scan-shift-top
	$(ECO_SUB) scan-shift-top TOP_RESULTS=$(ECO_RESULTS)
	for log in $(CHECKS)/scan_shift/pts_top_sim.log $(ECO_CHECKS)/scan_shift/pts_top_sim.log; do \
	    grep '^scan_shift: chain' $$log | awk '{print $$3, $$5}' > $$log.lengths; done
	diff $(CHECKS)/scan_shift/pts_top_sim.log.lengths $(ECO_CHECKS)/scan_shift/pts_top_sim.log.lengths
	$(ECO_SUB) fourstate TOP_RTL_FILES="$(ECO_RTL_FILES)"
	$(ECO_SUB) vt-mix-top TOP_RESULTS=$(ECO_RESULTS)
	$(ECO_SUB) flat-timing TOP_RESULTS=$(ECO_RESULTS)
	$(ECO_SUB) hold-classes TOP_RESULTS=$(ECO_RESULTS) HOLD_CLASSES=$(ECO_CHECKS)/hold_classes \
	    HOLD_SIGNOFF_TOP_SPEF=$(BUILD)/signoff/$(basename $(notdir $(ECO_CONFIG)))_fast/parasitics/FF.spef

# views and hand-off of the changed top; its abstract must equal the start's pins and bands
views-eco: $(ECO_VIEWS)/pts_top.lef

$(ECO_VIEWS)/pts_top.lef: $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.spef $(ECO_BASE_VIEWS)/pts_top_views.sdc $(ECO_BASE_VIEWS)/pts_tile.lef
	mkdir -p $(ECO_VIEWS)
	for corner in $(VIEWS_CORNERS); do \
	    VIEWS_DIR=$(abspath $(ECO_VIEWS)) VIEWS_CELL=pts_top VIEWS_CORNER=$$corner VIEWS_ODB=$(abspath $(ECO_RESULTS))/6_final.odb \
	    VIEWS_SPEF=$(abspath $(ECO_RESULTS))/6_final.spef VIEWS_SDC=$(abspath $(ECO_BASE_VIEWS))/pts_top_views.sdc \
	    VIEWS_MACRO_LIBS="$(ECO_MACRO_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) SIGNOFF_MODE=func \
	    $(LAYPNR) -exit -threads $(THREADS) flow/pts_top/views.tcl > $(ECO_VIEWS)/pts_top_$$corner.log 2>&1 \
	    || { tail -30 $(ECO_VIEWS)/pts_top_$$corner.log; exit 1; }; \
	    grep -E "^worst slack" $(ECO_VIEWS)/pts_top_$$corner.log | sed "s/^/pts_top $$corner: /"; \
	done
	python3 scripts/check_abstract.py --lef $@ --tile-lef $(ECO_BASE_VIEWS)/pts_tile.lef --config flow/pts_top/config.mk \
	    --gds $(ECO_RESULTS)/6_final.gds
	python3 scripts/compare_abstract.py $(ECO_BASE_VIEWS)/pts_top.lef $@

handoff-eco: VIEWS := $(ECO_VIEWS)
handoff-eco: HANDOFF := $(BUILD)/handoff/$(ECO_VARIANT)
handoff-eco: HANDOFF_WORK := $(ECO_VIEWS)/handoff
handoff-eco: views-eco
	$(call handoff_level,pts_top,$(ECO_RESULTS),$(ECO_MACRO_LIBS),$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	    $(ECO_BASE_VIEWS)/pts_tile.lef,$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(ECO_BASE_VIEWS)/pts_tile_typical.lib)
	cd $(HANDOFF) && find pts_top -type f | sort | xargs sha256sum > MANIFEST

# the cone list on a copy of the top's synthesized netlist with one AND2 turned OR2 must find a changed
# endpoint, and on the netlist itself none
eco-cones-case: $(TOP_NETLIST) scripts/eco_cones.py
	mkdir -p $(ECO_BUILD)/case
	sed '0,/ AND2x2_ASAP7_75t_\([A-Z]*\) /s// OR2x2_ASAP7_75t_\1 /' $(TOP_NETLIST) > $(ECO_BUILD)/case/pts_top.v
	! cmp -s $(TOP_NETLIST) $(ECO_BUILD)/case/pts_top.v
	for name in same swapped; do \
	    netlist=$$( [ $$name = same ] && echo $(TOP_NETLIST) || echo $(ECO_BUILD)/case/pts_top.v ); \
	    python3 scripts/eco_cones.py --old $(TOP_NETLIST) --new $$netlist \
	        --liberty $(call CHECK_LIBERTY,SS) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TILE_VIEWS)/pts_tile_slow.lib \
	        --tcl $(ECO_BUILD)/case/$$name.tcl --report $(ECO_BUILD)/case/$$name.rpt --smt $(ECO_BUILD)/case/$$name.smt2 \
	        > /dev/null || exit 1; \
	    grep "new registers" $(ECO_BUILD)/case/$$name.rpt | sed "s/^/$$name: /"; \
	done
	grep -q "^eco_cones: 0 new registers, 0 changed endpoints" $(ECO_BUILD)/case/same.rpt
	grep -q "^eco_cones: 0 new registers, [1-9][0-9]* changed endpoints" $(ECO_BUILD)/case/swapped.rpt

# the register-file bench in poppy, on the sources and on release 2.0's RTL, where it must fail
.PHONY: regfile-sim
REGFILE_RTL = rtl/cells/ICGx1_ASAP7_75t_R.sv rtl/pts_clock_gate.sv rtl/pts_event_counter.sv rtl/pts_register_file.sv
REGFILE_POPPY = $(POPPY) sim --timescale 1ns/1ps --threads $(THREADS) --top pts_regfile_tb --seed 1
REGFILE_SIM = $(BUILD)/regfile_sim

regfile-sim: release-2-0-source
	test -n "$(POPPY)" || { echo "regfile-sim: no poppy"; exit 1; }
	mkdir -p $(REGFILE_SIM)
	$(REGFILE_POPPY) $(REGFILE_RTL) tests/regfile/pts_regfile_tb.sv \
	    > $(REGFILE_SIM)/sources.log 2>&1 && grep -q '^REGFILE PASS' $(REGFILE_SIM)/sources.log \
	    || { tail -20 $(REGFILE_SIM)/sources.log; echo "regfile bench (poppy) on the sources: FAIL"; exit 1; }
	@echo "regfile bench (poppy) on the sources: PASS"
	$(REGFILE_POPPY) $(addprefix $(RELEASE_2_0_SRC)/,$(REGFILE_RTL)) tests/regfile/pts_regfile_tb.sv \
	    > $(REGFILE_SIM)/release_2_0.log 2>&1; \
	    status=$$?; \
	    if [ $$status -eq 1 ] && grep -q '^REGFILE FAIL' $(REGFILE_SIM)/release_2_0.log; then \
	      echo "regfile bench (poppy) on release 2.0's RTL: FAIL as expected"; \
	    else \
	      tail -20 $(REGFILE_SIM)/release_2_0.log; echo "regfile bench (poppy) on release 2.0's RTL: no failure (exit $$status)"; exit 1; \
	    fi
