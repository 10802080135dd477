# Breithorn-PTS build
#
#   make synth-tile        synthesis of pts_tile at LANES (16 unless given); netlist, cell count and
#                          timing estimate in build/pts_tile/synth/
#   make place-tile        floorplan, power grid, scan flops and placement of pts_tile, then the
#                          placement checks, which fail on an unconstrained endpoint, a constraint
#                          that matches nothing, an illegal macro or an unconnected supply
#   make floorplan-check   holds the placed tile to its floorplan (outline, pins, band, layers,
#                          keep-outs, macro orientation, scan chains)
#   make floorplan-case    runs that check on tests/cases/floorplan_pin_north.def, which must fail
#   make cts-tile          clock tree of pts_tile on the placed database, timing repair in func and shift
#   make route-tile        global and detailed routing of pts_tile
#   make eco-tile          the ECO stage on the routed tile: repairs what misses the margins after
#                          extraction, routes the change and times it again (flow/eco.tcl)
#   make finish-tile       fill, final reports and GDS of pts_tile
#   make timing-tile       setup (SS) and hold (FF) of a saved stage in both modes, STAGE=3_place, 4_cts
#                          or 5_route
#   make picture-tile      small picture of the placed tile in runs/
#   make views-tile        abstract LEF and Liberty for each corner of the routed tile, in build/views/
#   make synth-top place-top cts-top grt-top route-top eco-top finish-top
#                          the top from synthesis to GDS, with the tiles as hardened blocks
#   make floorplan-check-top, scan-check-top, picture-top-routed
#                          checks of the top's floorplan, bands and chains, and its picture
#   make floorplan-check-abstract
#                          holds both abstracts in build/views/ and each level's GDS to the M6 bands (no
#                          obstruction, pin or own M6 metal in a band, every other layer closed); make signoff
#   make floorplan-case-abstract
#                          runs that check on tests/cases/abstract_band_covered.lef, which must fail; CI and
#                          make signoff
#   make handoff           both levels in build/handoff/: GDS, abstract, Liberty, layout and simulation
#                          netlists, SPEF at each RC corner, timer-written SDC of each mode and corner, the
#                          Vt mix report and a MANIFEST
#   make equivalence-tile, scan-shift-tile, scan-shift-top, fourstate, vt-mix-tile, vt-mix-top, flat-timing
#                          the project's own checks (tools/checks.mk)
#   make picture-gds       small picture of the top's merged GDS in build/pictures/ (cells, and M6 with its
#                          empty bands); pictures-record copies it into runs/ when a run is recorded
#   make doc-pins RUN=...  pin tables of the integration notes, from both abstracts in build/views/
#   make doc-spares RUN=...
#                          spare-cell tables of the integration notes, from both levels' final DEFs
#   make bump-sources      the top's supply feed points (signoff/pts_top_bumps.toml), laid over the die
#                          that the tile abstract in build/views gives the top; bump-sources-check fails
#                          when the committed file differs, bump-sources-case when release 1.0's die no
#                          longer gives release 1.0's points (tests/cases/bump_sources_release_1_0.toml)
#   make clock-report      utilization, clock skew and insertion delay of both levels from sign-off
#   make area-breakdown    area of both levels by unit after synthesis and after layout, by kind and, at the
#                          top, by region, in build/checks/area; area-breakdown-case must fail on a DEF with
#                          an unknown master
#   make power-tile TILE=3 the routed tile's sign-off power on the activity of tile TILE of the top
#   make hold-classes      hold at FF of every top endpoint by path class, in the top's own timing and flat,
#                          with the flow's and the sign-off extraction's parasitics, at both grades and in
#                          both modes (after the sign-off runs); hold-classes-case must fail
#   make metal-eco-all ECO_PATCH=eco/NAME.patch ECO_MAP=flow/pts_top/NAME.tcl ECO_CONFIG=signoff/NAME.toml
#                          a metal-only ECO of the top, as release 2.1 was made: the patch applied to a copy of
#                          the sources (eco-source), its top synthesized (synth-eco), the spares of the map
#                          rewired on the final top (metal-eco), final reports and GDS (finish-eco) and the
#                          layers compared with the start (eco-layers)
#   make regfile, regfile-sim, formal
#                          the register-file bench (in Verilator and in the simulator) and the counter proofs;
#                          both also run on release 2.0's RTL (release-2-0-source), where they must fail
#   make functional-eco ECO_PATCH=eco/NAME.patch ECO_VARIANT=NAME
#                          a functional ECO of the top on its final database, as release 1.1 was made: the
#                          patch applied to a copy of the sources (eco-source), its top synthesized
#                          (synth-eco), the changed cones listed (eco-cones), built into the database
#                          (eco-function), the timing stage (eco-timing), GDS (finish-eco) and the [frozen]
#                          exceptions of its own sign-off configuration (eco-frozen); eco-cones-case runs the
#                          cone list on a netlist with one gate changed, which must show a changed endpoint
#   make signoff           every level to GDS, the sign-off command with the release bars on the four
#                          configurations, and the checks above (SIGNOFF_RECORD=1 first records the figures)
#   make signoff-review    the sign-off command on each configuration with another draw of samples (SEED)
#   make release-rebuild RELEASE=1.1
#                          rebuilds a recorded release (1.0, 1.1, 2.0, 2.1, 3.0 or 4.0) from its commit with that commit's
#                          make signoff, in build/releases/RELEASE/; verdicts.txt lists its steps and verdicts
#   make ci                the continuous-integration run that .ci/run calls
#
# Every step runs with THREADS threads at most. The tools behind each step, and their options,
# are in tools/ (tools/README.rst).

LANES ?= 16
THREADS ?= 8
SIGNOFF_MODE ?= func

BUILD := build
TILE_BUILD := $(BUILD)/pts_tile
TILE_RTL := rtl/pts_pkg.sv rtl/pts_clock_gate.sv rtl/pts_prefix_adder.sv rtl/pts_lane.sv rtl/pts_tile.sv
TILE_SDC := constraints/pts_tile.sdc

.DELETE_ON_ERROR:

include tools/flow.mk
include tools/top.mk
include $(wildcard tools/views.mk tools/checks.mk tools/eco.mk)

# utilization, clock skew and insertion delay of each level, from its last sign-off run
.PHONY: clock-report
clock-report:
	python3 scripts/clock_report.py pts_tile pts_top

# every level to GDS, the sign-off command with the release bars on all four configurations and the
# project's own checks (outside CI); SIGNOFF_RECORD=1 first records each configuration's figures in
# runs/signoff.csv in a whole run of its own
.PHONY: signoff signoff-review
signoff:
	THREADS=$(THREADS) SIGNOFF_RECORD=$(SIGNOFF_RECORD) scripts/signoff_all.sh

# the sign-off command once more on each configuration on the layouts as built, with another draw of DRC
# windows and mutants (SEED), each in a folder of its own
SEED ?= 2
SIGNOFF_CONFIGS := pts_tile pts_tile_fast pts_top pts_top_fast
signoff-review:
	for level in $(SIGNOFF_CONFIGS); do \
	    signoff run signoff/$$level.toml -j $(THREADS) --seed $(SEED) --out build/signoff/$$level.seed$(SEED) \
	        | tee build/signoff/$$level.seed$(SEED).verdict; \
	done
	tail -qn1 $(foreach level,$(SIGNOFF_CONFIGS),build/signoff/$(level).seed$(SEED).verdict) \
	    | grep -c "^SIGNOFF PASS" | grep -qx $(words $(SIGNOFF_CONFIGS))

# a recorded release rebuilt from its own commit in a worktree under build/releases, with that
# commit's make signoff; the locked limits that the release was signed off against are its own copies
# of them, put where its sign-off command looks for the lock
RELEASE_COMMITS := 1.0=6784604 1.1=f8530e7 2.0=cf5fe7d 2.1=4a9b3e4 3.0=1adc605 4.0=7ecb000 4.1=475cd02
RELEASE ?= 1.1
RELEASE_COMMIT = $(patsubst $(RELEASE)=%,%,$(filter $(RELEASE)=%,$(RELEASE_COMMITS)))
RELEASE_DIR = $(BUILD)/releases/$(RELEASE)
.PHONY: release-rebuild

release-rebuild:
	test -n "$(RELEASE_COMMIT)" || { echo "release-rebuild: no recorded release $(RELEASE)"; exit 1; }
	rm -rf $(RELEASE_DIR)
	git worktree prune
	mkdir -p $(RELEASE_DIR)/shared/lock/signoff
	git worktree add --detach $(RELEASE_DIR)/tree $(RELEASE_COMMIT)
	for file in $$(git ls-tree --name-only $(RELEASE_COMMIT) signoff/ | grep '\.limits\.toml$$'); do \
	    git show $(RELEASE_COMMIT):$$file > $(RELEASE_DIR)/shared/lock/$$file; \
	done
	cd $(RELEASE_DIR)/tree && mkdir -p build && $(MAKE) --no-print-directory signoff THREADS=$(THREADS) \
	    > ../signoff.log 2>&1; status=$$?; \
	    grep -E "^(PASS|FAIL) |^SIGNOFF |steps|passed|run time" ../signoff.log > ../verdicts.txt; \
	    cat ../verdicts.txt; exit $$status

# hold slack at FF of every top endpoint, by path class, in the top's own timing and flat, with the flow's
# parasitics and with the sign-off extraction, at both grades and in both modes; it fails on any negative
# slack, and on an endpoint of the top's own timing with the flow's parasitics under its class margin
HOLD_CLASSES ?= $(BUILD)/checks/hold_classes
HOLD_SIGNOFF_TOP_SPEF ?= $(BUILD)/signoff/pts_top_fast/parasitics/FF.spef
HOLD_SIGNOFF_TILE_SPEF ?= $(BUILD)/signoff/pts_tile_fast/parasitics/FF.spef
HOLD_CLASS_MARGINS := --default-margin $(TOP_HOLD_MARGIN) \
	--margin "ports=$(shell expr $(TOP_HOLD_MARGIN) + $(shell awk '$$2 == "PORT_HOLD_EXTRA_PS" {print $$4}' flow/pts_top/config.mk))"
.PHONY: hold-classes hold-classes-case

hold-classes: $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef \
		$(VIEWS)/pts_tile_fast.lib $(HOLD_SIGNOFF_TOP_SPEF) $(HOLD_SIGNOFF_TILE_SPEF)
	rm -rf $(HOLD_CLASSES)
	mkdir -p $(HOLD_CLASSES)
	for view in own flat; do for parasitics in flow signoff; do for mode in func shift; do for period in 833 1000; do \
	    name=$${view}_$${mode}_$${period}_$$parasitics; \
	    if [ $$parasitics = flow ]; then top=$(TOP_RESULTS)/6_final.spef; tile=$(TILE_RESULTS)/6_final.spef; \
	    else top=$(HOLD_SIGNOFF_TOP_SPEF); tile=$(HOLD_SIGNOFF_TILE_SPEF); fi; \
	    if [ $$view = own ]; then libs="$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(VIEWS)/pts_tile_fast.lib"; \
	        netlists=$(TOP_RESULTS)/6_final.v; \
	    else libs=$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib; netlists="$(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v"; fi; \
	    echo "PLATFORM_DIR=$(PLATFORM_DIR) HOLD_VIEW=$$view HOLD_OUT=$(HOLD_CLASSES)/$$name.tsv HOLD_MACRO_LIBS='$$libs'" \
	        "HOLD_NETLISTS='$$netlists' HOLD_SPEF=$$top HOLD_TILE_SPEF=$$tile HOLD_SDC=$(TOP_SDC) SIGNOFF_MODE=$$mode" \
	        "CORE_PERIOD_PS=$$period $(STA) -no_splash -exit scripts/hold_classes.tcl > $(HOLD_CLASSES)/$$name.log 2>&1" \
	        "|| echo $$name >> $(HOLD_CLASSES)/failed"; \
	done; done; done; done > $(HOLD_CLASSES)/runs
	xargs -P $(THREADS) -I{} -d '\n' sh -c {} < $(HOLD_CLASSES)/runs
	test ! -e $(HOLD_CLASSES)/failed || { echo "hold-classes: failed: $$(cat $(HOLD_CLASSES)/failed)"; exit 1; }
	grep -h '^hold_classes' $(HOLD_CLASSES)/*.log
	python3 scripts/hold_classes.py $(HOLD_CLASS_MARGINS) --tables $(HOLD_CLASSES) | tee $(HOLD_CLASSES)/classes.txt

# a pair of tables in tests/cases with one flat endpoint under zero, and one with an endpoint of the
# top's own timing under its class margin; each must fail
hold-classes-case:
	! python3 scripts/hold_classes.py --combos func_833 --default-margin 10 --tables tests/cases/hold_classes_negative > $(BUILD)/hold_classes_case.log 2>&1
	grep 'FAIL .*negative' $(BUILD)/hold_classes_case.log
	! python3 scripts/hold_classes.py --combos func_833 --default-margin 10 --tables tests/cases/hold_classes_margin > $(BUILD)/hold_classes_case.log 2>&1
	grep 'FAIL .*under its class margin' $(BUILD)/hold_classes_case.log

# picture of the top's merged GDS: the tiles' and the top's cells, and M6, whose bands show empty;
# the build writes it under build/pictures, and pictures-record copies it into runs/ with a run record
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PICTURES := $(BUILD)/pictures
.PHONY: picture-gds pictures-record

# $(1) merged GDS, $(2) picture, $(3) layers and colours, $(4) window in um (whole cell if empty), $(5) width
gds_picture = mkdir -p $(PICTURES) && rm -f $(2) && \
	QT_QPA_PLATFORM=offscreen $(KLAYOUT_PYTHON) scripts/gds_picture.py --gds $(1) \
	    --lyp $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp --out $(2) --layers "$(3)" \
	    $(if $(4),--window $(4)) --width $(5) && \
	convert $(2) -colors 16 $(2)

TOP_GDS_COLOURS := 11:\#a8b4c8,60:\#d06030
picture-gds:
	$(call gds_picture,$(TOP_RESULTS)/6_final.gds,$(PICTURES)/pts_top_gds.png,$(TOP_GDS_COLOURS),,1000)

pictures-record:
	cp $(PICTURES)/pts_top_gds.png runs/

# power of each configuration's sign-off run by kind, by unit and by workload share, in build/checks/power
.PHONY: power-breakdown
POWER_BREAKDOWN := $(BUILD)/checks/power

power-breakdown:
	mkdir -p $(POWER_BREAKDOWN)
	for config in pts_tile pts_tile_fast pts_top pts_top_fast; do \
	    level=$$(echo $$config | sed 's/^pts_//; s/_fast$$//'); \
	    python3 scripts/power_breakdown.py --config $(BUILD)/signoff/$$config --level $$level \
	        --tsv $(POWER_BREAKDOWN)/$$config.tsv > $(POWER_BREAKDOWN)/$$config.rst || exit 1; \
	    grep -A14 '^By kind' $(POWER_BREAKDOWN)/$$config.rst | sed "s/^/$$config: /"; \
	done

# power of the routed tile on the activity of another tile of the top (TILE), by the sign-off power check
# alone; the tile's configuration and design are copied under build with the bench's instance changed
.PHONY: power-tile
TILE ?= 3
POWER_TILE := $(BUILD)/power_tile/tile_$(TILE)
POWER_TILE_OUT := $(BUILD)/signoff/pts_tile_t$(TILE)

power-tile:
	grep -q "^  pts_tile u_tile_$(TILE) " rtl/pts_top.sv || { echo "power-tile: pts_top has no u_tile_$(TILE)"; exit 1; }
	rm -rf $(POWER_TILE)
	mkdir -p $(POWER_TILE)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); design["bench"]["instance"] = sys.argv[2]; \
	    json.dump(design, open(sys.argv[3], "w"), indent=2)' designs/pts_tile.json dut.u_tile_$(TILE) $(POWER_TILE)/pts_tile.json
	sed 's|^design = .*|design = "$(POWER_TILE)/pts_tile.json"|' signoff/pts_tile.toml > $(POWER_TILE)/pts_tile.toml
	grep -qx 'design = "$(POWER_TILE)/pts_tile.json"' $(POWER_TILE)/pts_tile.toml
	signoff run $(POWER_TILE)/pts_tile.toml -j $(THREADS) --only power --out $(POWER_TILE_OUT)
	python3 -c 'import json, sys; power = json.load(open(sys.argv[1]))["checks"]["power"]; \
	    figure = power["figures"]["power_mw"]["value"] if power["status"] == "pass" else None; \
	    sys.exit(f"power-tile: no power figure in {sys.argv[1]}") if not figure else \
	    print(f"power-tile: pts_tile on the activity of u_tile_$(TILE): {figure:.3f} mW")' $(POWER_TILE_OUT)/report.json

# area of both levels by unit after synthesis and after layout, by kind after layout and, for the top, by
# region, in build/checks/area (AREA_BREAKDOWN); AREA_RUN names the run in the titles
AREA_BREAKDOWN ?= $(BUILD)/checks/area
AREA_LEFS = --lef-dir $(PLATFORM_DIR)/lef
area_breakdown = python3 scripts/area_breakdown.py $(AREA_LEFS) $(if $(AREA_RUN),--name "$(AREA_RUN)")
.PHONY: area-breakdown area-breakdown-case

area-breakdown:
	mkdir -p $(AREA_BREAKDOWN)
	$(area_breakdown) --level tile --netlist $(TILE_NETLIST) --def $(TILE_RESULTS)/6_final.def \
	    --out $(AREA_BREAKDOWN)/pts_tile.rst --tsv $(AREA_BREAKDOWN)/pts_tile.tsv
	$(area_breakdown) --level top --netlist $(TOP_NETLIST) --def $(TOP_RESULTS)/6_final.def \
	    --lef $(TILE_VIEWS)/pts_tile.lef --out $(AREA_BREAKDOWN)/pts_top.rst --tsv $(AREA_BREAKDOWN)/pts_top.tsv
	for level in pts_tile pts_top; do grep -A20 '^By kind' $(AREA_BREAKDOWN)/$$level.rst | sed "s/^/$$level: /"; done

# a copy of the tile's final DEF with the first standard cell's master renamed must fail
area-breakdown-case:
	mkdir -p $(AREA_BREAKDOWN)
	awk '/^COMPONENTS / {inside = 1} inside && !done && $$1 == "-" && $$3 ~ /_ASAP7_75t_/ {$$3 = "UNKNOWNx1_ASAP7_75t_R"; done = 1} {print}' \
	    $(TILE_RESULTS)/6_final.def > $(AREA_BREAKDOWN)/unknown_master.def
	! cmp -s $(TILE_RESULTS)/6_final.def $(AREA_BREAKDOWN)/unknown_master.def
	! $(area_breakdown) --level tile --def $(AREA_BREAKDOWN)/unknown_master.def --out $(AREA_BREAKDOWN)/unknown_master.rst \
	    2> $(AREA_BREAKDOWN)/unknown_master.log
	cat $(AREA_BREAKDOWN)/unknown_master.log
	grep -q "area_breakdown: error: .*unknown master UNKNOWNx1_ASAP7_75t_R" $(AREA_BREAKDOWN)/unknown_master.log
	rm $(AREA_BREAKDOWN)/unknown_master.def

# hand-off Vt-mix reports against the Vt recovery of their level (scripts/vt_report_check.py)
# Release 4.0's tile report, which gives the final figures only and says that no recovery ran, must fail for a
# level that kept its database from before recovery, and pass for one that ran none. The report of a tile with
# both states must pass, and fail without its leakage before recovery or with a line that does not parse.
.PHONY: vt-report-case
VT_REPORT_CASE := $(CHECKS)/vt_report_case
VT_REPORT_CASES := tests/cases/vt_report

vt-report-case:
	mkdir -p $(VT_REPORT_CASE)
	touch $(VT_REPORT_CASE)/5_4_eco_before_vt.odb
	! python3 scripts/vt_report_check.py --report $(VT_REPORT_CASES)/pts_tile_release_4_0.txt --level pts_tile \
	    --before-db $(VT_REPORT_CASE)/5_4_eco_before_vt.odb > $(VT_REPORT_CASE)/release_4_0.log
	cat $(VT_REPORT_CASE)/release_4_0.log
	grep -q "vt_report: FAIL pts_tile: the report lacks the leakage at TT before recovery" $(VT_REPORT_CASE)/release_4_0.log
	grep -q "vt_report: FAIL pts_tile: the report says that no recovery ran" $(VT_REPORT_CASE)/release_4_0.log
	python3 scripts/vt_report_check.py --report $(VT_REPORT_CASES)/pts_tile_release_4_0.txt --level pts_tile \
	    --before-db $(VT_REPORT_CASE)/absent.odb
	python3 scripts/vt_report_check.py --report $(VT_REPORT_CASES)/pts_tile_before_after.txt --level pts_tile \
	    --before-db $(VT_REPORT_CASE)/5_4_eco_before_vt.odb
	grep -v "^vt_mix: before Vt recovery: leakage at TT" $(VT_REPORT_CASES)/pts_tile_before_after.txt \
	    > $(VT_REPORT_CASE)/no_leakage_before.txt
	! cmp -s $(VT_REPORT_CASES)/pts_tile_before_after.txt $(VT_REPORT_CASE)/no_leakage_before.txt
	! python3 scripts/vt_report_check.py --report $(VT_REPORT_CASE)/no_leakage_before.txt --level pts_tile \
	    --before-db $(VT_REPORT_CASE)/5_4_eco_before_vt.odb > $(VT_REPORT_CASE)/no_leakage_before.log
	cat $(VT_REPORT_CASE)/no_leakage_before.log
	grep -q "vt_report: FAIL pts_tile: the report lacks the leakage at TT before recovery" $(VT_REPORT_CASE)/no_leakage_before.log
	sed 's/^\(vt_mix: before Vt recovery: leakage at TT\) .*/\1 unknown/' $(VT_REPORT_CASES)/pts_tile_before_after.txt \
	    > $(VT_REPORT_CASE)/unparsed.txt
	! python3 scripts/vt_report_check.py --report $(VT_REPORT_CASE)/unparsed.txt --level pts_tile \
	    --before-db $(VT_REPORT_CASE)/5_4_eco_before_vt.odb > $(VT_REPORT_CASE)/unparsed.log
	cat $(VT_REPORT_CASE)/unparsed.log
	grep -q "vt_report: FAIL pts_tile: line .* not understood: 'vt_mix: before Vt recovery: leakage at TT unknown'" \
	    $(VT_REPORT_CASE)/unparsed.log

# both abstracts against release 3.0's pin plan (names, edges, layers and order along each edge; outline and
# coordinates may differ) and against release 4.0's own abstracts, shape for shape; all are kept as summaries
# in tests/cases/abstracts. Copies of the tile's abstract with a pin moved to another edge, with two pins
# swapped and with one pin shape moved must each fail.
.PHONY: abstract-compare abstract-compare-case
ABSTRACTS := tests/cases/abstracts

abstract-compare: $(VIEWS)/pts_tile.lef $(VIEWS)/pts_top.lef
	python3 scripts/compare_abstract.py --placement $(ABSTRACTS)/pts_tile_release_3_0.json $(VIEWS)/pts_tile.lef
	python3 scripts/compare_abstract.py --placement $(ABSTRACTS)/pts_top_release_3_0.json $(VIEWS)/pts_top.lef
	python3 scripts/compare_abstract.py $(ABSTRACTS)/pts_tile_release_4_0.json $(VIEWS)/pts_tile.lef
	python3 scripts/compare_abstract.py $(ABSTRACTS)/pts_top_release_4_0.json $(VIEWS)/pts_top.lef

abstract-compare-case: $(VIEWS)/pts_tile.lef
	mkdir -p $(CHECKS)
	width=$$(awk '$$1 == "SIZE" {print $$2; exit}' $<); \
	awk -v width=$$width '/^  PIN chain_in_valid$$/ {pin = 1} pin && /^ *RECT / {$$2 = width - 0.084; $$4 = width; pin = 0} {print}' \
	    $< > $(CHECKS)/pin_other_edge.lef
	awk '/^  PIN bc_first$$/ {first = 1} /^  PIN bc_last$$/ {last = 1} \
	    /^ *RECT / && first == 1 {first = 2; a = NR} /^ *RECT / && last == 1 {last = 2; b = NR} {line[NR] = $$0} \
	    END {swap = line[a]; line[a] = line[b]; line[b] = swap; for (i = 1; i <= NR; i++) print line[i]}' \
	    $< > $(CHECKS)/pins_swapped.lef
	awk '/^  PIN / && !done {pin = 1} pin && /^ *RECT / && !done {$$2 = $$2 + 0.054; $$4 = $$4 + 0.054; done = 1} {print}' $< > $(CHECKS)/pin_moved.lef
	for case in pin_other_edge pins_swapped pin_moved; do ! cmp -s $< $(CHECKS)/$$case.lef || exit 1; done
	! python3 scripts/compare_abstract.py --placement $(ABSTRACTS)/pts_tile_release_3_0.json $(CHECKS)/pin_other_edge.lef \
	    > $(CHECKS)/abstract_case_edge.log
	grep -q "compare_abstract: FAIL pin chain_in_valid is east M4 rank" $(CHECKS)/abstract_case_edge.log
	! python3 scripts/compare_abstract.py --placement $(ABSTRACTS)/pts_tile_release_3_0.json $(CHECKS)/pins_swapped.lef \
	    > $(CHECKS)/abstract_case_swap.log
	grep -q "compare_abstract: FAIL pin bc_first is south M5 rank" $(CHECKS)/abstract_case_swap.log
	! python3 scripts/compare_abstract.py $(ABSTRACTS)/pts_tile_release_4_0.json $(CHECKS)/pin_moved.lef > $(CHECKS)/abstract_case.log
	grep -q "compare_abstract: FAIL pin " $(CHECKS)/abstract_case.log
	cat $(CHECKS)/abstract_case_edge.log $(CHECKS)/abstract_case_swap.log $(CHECKS)/abstract_case.log

# pin tables of doc/integration.rst from both abstracts, naming the run that built them (RUN)
.PHONY: doc-pins
doc-pins:
	python3 scripts/pin_table.py $(BUILD)/views/pts_top.lef $(BUILD)/views/pts_tile.lef --run '$(RUN)' --out doc/pins.inc

# spare cells of both levels for the integration notes, from the final DEFs of the run named by RUN
.PHONY: doc-spares
doc-spares:
	python3 scripts/spare_list.py --rst $(TILE_RESULTS)/6_final.def > $(BUILD)/spares_tile.inc
	python3 scripts/spare_list.py --rst $(TOP_RESULTS)/6_final.def > $(BUILD)/spares_top.inc
	{ echo ".. generated by make doc-spares from both levels' final DEFs, do not edit"; echo; \
	  echo "The tables below list the spare cells of the run *$(RUN)*, from the final DEF of each level."; echo; \
	  echo "\`\`pts_tile\`\` (µm from the tile's lower left corner, in every tile):"; echo; \
	  cat $(BUILD)/spares_tile.inc; echo; \
	  echo "\`\`pts_top\`\` (µm from the top's lower left corner):"; echo; \
	  cat $(BUILD)/spares_top.inc; } > doc/spares.inc

# supply feed points of the top's sign-off; the die comes from the top's own formula in its config.mk
BUMP_SOURCES := signoff/pts_top_bumps.toml
top_area = $(shell MAKEFLAGS= $(MAKE) --no-print-directory -s -f flow/pts_top/config.mk TILE_VIEWS=$(abspath $(BUILD)/views) \
	--eval 'area: ; @echo $$($(1))' area)
bump_sources = test -f $(BUILD)/views/pts_tile.lef || { echo "bump-sources: no $(BUILD)/views/pts_tile.lef"; exit 1; }; \
	python3 scripts/bump_sources.py --die-area "$(call top_area,DIE_AREA)" --core-area "$(call top_area,CORE_AREA)" \
	    --pdn flow/pts_top/pdn.tcl
.PHONY: bump-sources bump-sources-check bump-sources-case

bump-sources:
	$(bump_sources) --out $(BUMP_SOURCES)

bump-sources-check:
	mkdir -p $(BUILD)
	$(bump_sources) --out $(BUILD)/pts_top_bumps.toml
	diff $(BUMP_SOURCES) $(BUILD)/pts_top_bumps.toml

bump-sources-case:
	python3 scripts/bump_sources.py --die-area "0 0 450.136 183.000" --core-area "1.080 4.000 449.056 179.000" \
	    --pdn flow/pts_top/pdn.tcl --expect tests/cases/bump_sources_release_1_0.toml

# release 2.0's sources, with release 2.1's patch taken back out, for the cases that must fail on them
RELEASE_2_0_SRC := $(BUILD)/release_2_0/src
.PHONY: release-2-0-source regfile formal

release-2-0-source: $(RELEASE_2_0_SRC)/.reversed

$(RELEASE_2_0_SRC)/.reversed: eco/release_2_1.patch $(wildcard rtl/*.sv rtl/*/*.sv model/*.py tb/* tests/*/*)
	rm -rf $(RELEASE_2_0_SRC)
	mkdir -p $(RELEASE_2_0_SRC)
	cp -r rtl model tb tests $(RELEASE_2_0_SRC)/
	patch -d $(RELEASE_2_0_SRC) -p1 -R -s --no-backup-if-mismatch < eco/release_2_1.patch
	touch $@

# the register-file bench and the counter proofs pass on the sources and fail on release 2.0's RTL
regfile: $(RELEASE_2_0_SRC)/.reversed
	BUILD_DIR=$(abspath $(BUILD))/regfile THREADS=$(THREADS) sh tests/regfile/run.sh . pass
	BUILD_DIR=$(abspath $(BUILD))/regfile_2_0 THREADS=$(THREADS) sh tests/regfile/run.sh $(RELEASE_2_0_SRC) fail

formal: $(RELEASE_2_0_SRC)/.reversed
	BUILD_DIR=$(abspath $(BUILD))/formal THREADS=$(THREADS) sh tests/formal/run.sh . pass
	BUILD_DIR=$(abspath $(BUILD))/formal_2_0 THREADS=$(THREADS) sh tests/formal/run.sh $(RELEASE_2_0_SRC) fail

# continuous integration, as .ci/run calls it
.PHONY: ci model-test
PYTHON ?= python3

ci:
	PYTHON=$(PYTHON) THREADS=$(THREADS) scripts/ci.sh

model-test:
	PYTHONDONTWRITEBYTECODE=1 $(PYTHON) -m pytest -q -p no:cacheprovider model
