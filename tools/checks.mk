# project checks beside sign-off: equivalence of the placed tile (gatesyn, eqcheck), scan shift and
# four-state simulation (poppy), Vt mix and leakage, flat timing (laypnr)
#
#   make equivalence-tile      the tile's placed netlist (3_place, scan stitched) proved equal to the RTL
#   make equivalence-case      the same proof on a copy with one gate swapped, which must be refused
#   make scan-shift-tile   a random pattern through every chain of the tile's latest database
#   make scan-shift-top    the same through the top's stitched database and the tile netlist
#   make scan-shift-case   a copy of the tile netlist with one chain cut, which must fail
#   make fourstate         the top RTL from all-X through both resets at minimum length
#   make fourstate-gates   the same bench on the synthesized netlists of the top and the tile
#   make fourstate-case    the same on a copy of the RTL with one reset removed, which must fail
#   make vt-mix-tile       Vt mix and TT leakage of the tile's final layout
#   make vt-mix-top        the same for the top
#   make vt-mix-case       the count on a copy of the tile DEF with RVT turned SLVT, which must fail
#   make vt-recovery-tile  Vt recovery on a copy of the routed tile, then its mix, leakage and timing
#   make flat-timing       the routed top and its tiles timed flat at SS and FF, func and shift, at 833 and
#                          1,000 ps
#   make flat-timing-tile  the same script on the routed tile alone
#   make flat-timing-case  the same on the tile with every tenth net's parasitics left out; must fail
#
# Every check fails when it cannot run. Results go to build/checks/.

EQCHECK := $(shell command -v eqcheck)
POPPY := $(shell command -v poppy)
YOSYS := $(shell command -v yosys)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
TOP_RESULTS ?= $(BUILD)/pts_top/results/asap7/pts_top/base

comma := ,
space := $(subst ,, )

# eqcheck refuses paths through a link, so the checks work in the folder behind build/
CHECKS := $(shell readlink -f $(BUILD))/checks

CHECK_LIBERTY = $(foreach vt,LVT RVT SLVT,$(foreach group,AO INVBUF OA SIMPLE SEQ, \
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))

.PHONY: equivalence-tile equivalence-case scan-shift-tile scan-shift-top scan-shift-case fourstate fourstate-gates fourstate-case \
	vt-mix-tile vt-mix-top vt-mix-case vt-recovery-tile flat-timing flat-timing-tile flat-timing-case

# equivalence of the placed tile
# The stages of a synthesis run guide the proof. They come from a second run of the tile's own script
# with -stages added to its synthesize call, which leaves the netlist unchanged byte for byte.
EQ_TILE := $(CHECKS)/eqcheck_tile
EQ_CASE := $(CHECKS)/eqcheck_case

$(EQ_TILE)/in/stages/hints.lec: $(TILE_RTL) $(TILE_SDC) tools/synth.tcl
	rm -rf $(EQ_TILE)/in/stages $(EQ_TILE)/in/synth
	mkdir -p $(EQ_TILE)/in
	SYNTH_TOP=pts_tile SYNTH_OUT=$(EQ_TILE)/in/synth SYNTH_RTL="$(TILE_RTL)" SYNTH_PARAMS="LANES $(LANES)" \
	SYNTH_SDC=$(TILE_SDC) SYNTH_THREADS=$(THREADS) SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_KEEP="$(TILE_KEEP)" \
	SYNTH_DONT_USE="$(DONT_USE_SYNTH)" SIGNOFF_MODE=func \
	$(GATESYN) -e 'rename synthesize synthesize_netlist' \
	    'proc synthesize {args} {synthesize_netlist {*}$$args -stages $(EQ_TILE)/in/stages}' \
	    'source tools/synth.tcl' > $(EQ_TILE)/synth.log 2>&1 || { tail -20 $(EQ_TILE)/synth.log; exit 1; }
	cmp -s $(EQ_TILE)/in/synth/pts_tile.v $(TILE_NETLIST) \
	    || echo "equivalence-tile: note: $(TILE_NETLIST) is not the netlist of this run; the stages only guide the proof"

# scan_out is tied low in the RTL and carries the chains in the layout, so both designs lose it
$(EQ_TILE)/in/ref.v: $(TILE_RTL)
	mkdir -p $(@D)
	$(GATESYN) ref --top pts_tile -G LANES=$(LANES) $(addprefix --lib ,$(call CHECK_LIBERTY,SS)) \
	    --remove-port scan_out --findings $(@D)/findings.txt -o $@ $(TILE_RTL) > $(EQ_TILE)/ref.log 2>&1 \
	    || { tail -20 $(EQ_TILE)/ref.log; exit 1; }
	! grep -E '^(x|z|undriven|full_case|parallel_case|stop) ' $(@D)/findings.txt

$(EQ_TILE)/in/net.v: $(TILE_RESULTS)/3_place.odb tools/eqcheck_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$(abspath $<) NETLIST_OUT=$@ $(LAYPNR) -exit -threads $(THREADS) tools/eqcheck_netlist.tcl \
	    > $(EQ_TILE)/netlist.log 2>&1 || { tail -20 $(EQ_TILE)/netlist.log; exit 1; }

$(EQ_TILE)/job.yaml: tools/eqcheck_tile.yaml
	mkdir -p $(@D)
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(call CHECK_LIBERTY,SS),'$(lib)')))|" \
	    -e "s|@THREADS@|$(THREADS)|" $< > $@

EQ_INPUTS := $(EQ_TILE)/job.yaml $(EQ_TILE)/in/ref.v $(EQ_TILE)/in/net.v $(EQ_TILE)/in/stages/hints.lec

# only exit 0 is a proof; 2 (no answer) and the rest fail
equivalence-tile: $(EQ_INPUTS)
	cd $(EQ_TILE) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -o 'Verdict: .*' $(EQ_TILE)/run.log | cut -c1-400; \
	    echo "equivalence-tile: exit $$status on $(TILE_RESULTS)/3_place.odb"; exit $$status

# one AND2 of the placed netlist becomes an OR2; only exit 1 (not equivalent) passes the case
equivalence-case: $(EQ_INPUTS)
	rm -rf $(EQ_CASE)
	mkdir -p $(EQ_CASE)/in
	cp -r $(EQ_TILE)/in/ref.v $(EQ_TILE)/in/ref.v.boxes $(EQ_TILE)/in/stages $(EQ_CASE)/in/
	cp $(EQ_TILE)/job.yaml $(EQ_CASE)/
	sed '0,/ AND2x2_ASAP7_75t_\([A-Z]*\) /s// OR2x2_ASAP7_75t_\1 /' $(EQ_TILE)/in/net.v > $(EQ_CASE)/in/net.v
	! cmp -s $(EQ_TILE)/in/net.v $(EQ_CASE)/in/net.v
	diff $(EQ_TILE)/in/net.v $(EQ_CASE)/in/net.v | grep '^>'
	cd $(EQ_CASE) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; \
	    grep -o 'Verdict: .*' $(EQ_CASE)/run.log | cut -c1-200; \
	    echo "equivalence-case: exit $$status, 1 expected"; test $$status -eq 1

# cell models for gate simulation: the kit's Liberty read by Yosys, which leaves out the clock gates,
# so every ICG cell gets a copy of the project's own model under its name
CELLS := $(CHECKS)/cells

$(CELLS)/cells.v: $(call CHECK_LIBERTY,SS)
	rm -rf $(@D)/lib
	mkdir -p $(@D)/lib
	for lib in $^; do \
	    case $$lib in *.gz) zcat $$lib > $(@D)/lib/$$(basename $$lib .gz);; *) cp $$lib $(@D)/lib/;; esac; \
	done
	$(YOSYS) -q -p "read_liberty -ignore_miss_func -ignore_miss_dir $(@D)/lib/*.lib; write_verilog -noattr $@" \
	    > $(@D)/yosys.log 2>&1 || { tail -20 $(@D)/yosys.log; exit 1; }

$(CELLS)/clock_gates.sv: $(CELLS)/cells.v rtl/cells/ICGx1_ASAP7_75t_R.sv
	for cell in $$(grep -ho 'cell *( *"\?ICG[^)"]*' $(CELLS)/lib/*.lib | sed 's/.*( *"\?//' | sort -u); do \
	    [ $$cell = ICGx1_ASAP7_75t_R ] || sed "s/\bICGx1_ASAP7_75t_R\b/$$cell/" rtl/cells/ICGx1_ASAP7_75t_R.sv; \
	done > $@

SCAN_MODELS = $(CELLS)/cells.v $(CELLS)/clock_gates.sv rtl/cells/ICGx1_ASAP7_75t_R.sv rtl/macros/fakeregfile_128x64.sv
SCAN_POPPY = $(POPPY) sim --timescale 1ns/1ps --threads $(THREADS) --top scan_shift_tb --seed 1

# scan shift from each level's latest stitched database; the netlist is named after its stage
SHIFT := $(CHECKS)/scan_shift
SHIFT_TILE_ODB = $(firstword $(wildcard $(addprefix $(TILE_RESULTS)/,6_final.odb 5_route.odb 4_cts.odb 3_place.odb)))
SHIFT_TOP_ODB = $(firstword $(wildcard $(addprefix $(TOP_RESULTS)/,6_final.odb 5_route.odb 5_1_grt.odb 4_cts.odb 3_place.odb)))
SHIFT_TILE = $(SHIFT)/pts_tile_$(basename $(notdir $(SHIFT_TILE_ODB))).v
SHIFT_TOP = $(SHIFT)/pts_top_$(basename $(notdir $(SHIFT_TOP_ODB))).v

$(SHIFT)/pts_tile_%.v: $(TILE_RESULTS)/%.odb scripts/scan_shift_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$(abspath $<) NETLIST_OUT=$@ $(LAYPNR) -exit -threads $(THREADS) scripts/scan_shift_netlist.tcl \
	    > $(basename $@)_netlist.log 2>&1 || { tail -20 $(basename $@)_netlist.log; exit 1; }

$(SHIFT)/pts_top_%.v: $(TOP_RESULTS)/%.odb scripts/scan_shift_netlist.tcl
	mkdir -p $(@D)
	NETLIST_ODB=$(abspath $<) NETLIST_OUT=$@ $(LAYPNR) -exit -threads $(THREADS) scripts/scan_shift_netlist.tcl \
	    > $(basename $@)_netlist.log 2>&1 || { tail -20 $(basename $@)_netlist.log; exit 1; }

scan-shift-tile: $(SHIFT_TILE) $(SCAN_MODELS)
	@test -n "$(SHIFT_TILE_ODB)" || { echo "scan-shift-tile: no stitched tile database"; exit 1; }
	python3 scripts/scan_shift.py --netlist $(SHIFT_TILE) $(addprefix --cells ,$(SCAN_MODELS)) --top pts_tile \
	    --clock clk --hold scan_en=1 --hold rst_n=1 --bench $(SHIFT)/pts_tile_tb.sv
	$(SCAN_POPPY) $(SCAN_MODELS) $(SHIFT_TILE) $(SHIFT)/pts_tile_tb.sv > $(SHIFT)/pts_tile_sim.log 2>&1; \
	    status=$$?; grep -E '^(scan_shift|SCAN SHIFT)' $(SHIFT)/pts_tile_sim.log; \
	    echo "scan-shift-tile: $(SHIFT_TILE_ODB)"; \
	    test $$status -eq 0 && test "$$(tail -1 $(SHIFT)/pts_tile_sim.log)" = "SCAN SHIFT PASS"

scan-shift-top: $(SHIFT_TOP) $(SHIFT_TILE) $(SCAN_MODELS)
	@test -n "$(SHIFT_TOP_ODB)" || { echo "scan-shift-top: no stitched top database"; exit 1; }
	python3 scripts/scan_shift.py --netlist $(SHIFT_TOP) --netlist $(SHIFT_TILE) \
	    $(addprefix --cells ,$(SCAN_MODELS)) --top pts_top --clock clk --clock clk_cfg \
	    --hold scan_en=1 --hold test_mode=1 --hold rst_n=1 --hold rst_cfg_n=1 --bench $(SHIFT)/pts_top_tb.sv
	$(SCAN_POPPY) $(SCAN_MODELS) $(SHIFT_TILE) $(SHIFT_TOP) $(SHIFT)/pts_top_tb.sv \
	    > $(SHIFT)/pts_top_sim.log 2>&1; \
	    status=$$?; grep -E '^(scan_shift|SCAN SHIFT)' $(SHIFT)/pts_top_sim.log; \
	    echo "scan-shift-top: $(SHIFT_TOP_ODB) with $(SHIFT_TILE_ODB)"; \
	    test $$status -eq 0 && test "$$(tail -1 $(SHIFT)/pts_top_sim.log)" = "SCAN SHIFT PASS"

# the first scan flop of the netlist loses its SI; the trace must find the open chain, and the
# simulation of the cut copy against the intact netlist's chain lengths must fail
scan-shift-case: scan-shift-tile
	sed '0,/\.SI([^)]*)/s//.SI(1'"'"'b0)/' $(SHIFT_TILE) > $(SHIFT)/cut_tile.v
	! cmp -s $(SHIFT_TILE) $(SHIFT)/cut_tile.v
	! python3 scripts/scan_shift.py --netlist $(SHIFT)/cut_tile.v $(addprefix --cells ,$(SCAN_MODELS)) --top pts_tile \
	    --clock clk > $(SHIFT)/cut_trace.log
	grep FAIL $(SHIFT)/cut_trace.log
	! $(SCAN_POPPY) $(SCAN_MODELS) $(SHIFT)/cut_tile.v $(SHIFT)/pts_tile_tb.sv > $(SHIFT)/cut_sim.log 2>&1
	grep -E '^(scan_shift: chain|SCAN SHIFT)' $(SHIFT)/cut_sim.log
	grep -q '^SCAN SHIFT FAIL' $(SHIFT)/cut_sim.log

# four-state simulation of the top RTL from all-X
FOURSTATE := $(CHECKS)/fourstate
FOURSTATE_CASES ?= random_1 r1_distance_1
TOP_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/pts_top.json"))["files"]))')
FOURSTATE_POPPY = $(POPPY) sim --timescale 1ns/1ps --threads $(THREADS) --top fourstate_tb --seed 1 \
	rtl/cells/ICGx1_ASAP7_75t_R.sv rtl/macros/fakeregfile_128x64.sv

fourstate:
	mkdir -p $(FOURSTATE)
	for name in $(FOURSTATE_CASES); do \
	    $(FOURSTATE_POPPY) $(TOP_RTL_FILES) tests/fourstate/fourstate_tb.sv +case=$$name \
	        > $(FOURSTATE)/$$name.log 2>&1; status=$$?; \
	    grep -E '^(fourstate|FOURSTATE)' $(FOURSTATE)/$$name.log; \
	    test $$status -eq 0 && test "$$(tail -1 $(FOURSTATE)/$$name.log)" = "FOURSTATE PASS" || exit 1; \
	done

# the same bench on the synthesized netlists of both levels, where gates carry X without the RTL's
# optimism about unknown conditions
# the netlists are taken as the flow left them, never rebuilt from here
fourstate-gates: $(SCAN_MODELS)
	test -f $(TOP_NETLIST) && test -f $(TILE_NETLIST)
	mkdir -p $(FOURSTATE)
	for name in $(FOURSTATE_CASES); do \
	    $(POPPY) sim --timescale 1ns/1ps --threads $(THREADS) --top fourstate_tb --seed 1 $(SCAN_MODELS) \
	        $(TILE_NETLIST) $(TOP_NETLIST) tests/fourstate/fourstate_tb.sv +case=$$name \
	        > $(FOURSTATE)/gates_$$name.log 2>&1; status=$$?; \
	    grep -E '^(fourstate|FOURSTATE)' $(FOURSTATE)/gates_$$name.log; \
	    test $$status -eq 0 && test "$$(tail -1 $(FOURSTATE)/gates_$$name.log)" = "FOURSTATE PASS" || exit 1; \
	done

# the result register loses its reset in a copy of the RTL, so res_valid stays unknown after reset
fourstate-case:
	mkdir -p $(FOURSTATE)/case
	sed '/res_valid <= 1.b0;/d' rtl/pts_result.sv > $(FOURSTATE)/case/pts_result.sv
	! cmp -s rtl/pts_result.sv $(FOURSTATE)/case/pts_result.sv
	! $(FOURSTATE_POPPY) $(subst rtl/pts_result.sv,$(FOURSTATE)/case/pts_result.sv,$(TOP_RTL_FILES)) \
	    tests/fourstate/fourstate_tb.sv > $(FOURSTATE)/case.log 2>&1
	grep -E '^(fourstate|FOURSTATE)' $(FOURSTATE)/case.log
	grep -q 'res_valid is unknown' $(FOURSTATE)/case.log

# Vt mix and TT leakage of each level, from its final DEF, else from a DEF of its latest database
VT_MIX := $(CHECKS)/vt_mix
VT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
VT_TILE_DEF = $(or $(wildcard $(TILE_RESULTS)/6_final.def),$(VT_MIX)/pts_tile_$(basename $(notdir $(SHIFT_TILE_ODB))).def)
VT_TOP_DEF = $(or $(wildcard $(TOP_RESULTS)/6_final.def),$(VT_MIX)/pts_top_$(basename $(notdir $(SHIFT_TOP_ODB))).def)
TILE_TYPICAL_LIB = $(BUILD)/views/pts_tile_typical.lib

$(VT_MIX)/pts_tile_%.def: $(TILE_RESULTS)/%.odb
	mkdir -p $(@D)
	VT_ODB=$(abspath $<) VT_DEF=$@ $(LAYPNR) -exit -threads $(THREADS) scripts/vt_mix_def.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }

$(VT_MIX)/pts_top_%.def: $(TOP_RESULTS)/%.odb
	mkdir -p $(@D)
	VT_ODB=$(abspath $<) VT_DEF=$@ $(LAYPNR) -exit -threads $(THREADS) scripts/vt_mix_def.tcl > $(basename $@).log 2>&1 \
	    || { tail -20 $(basename $@).log; exit 1; }

vt-mix-tile: $(VT_TILE_DEF)
	mkdir -p $(VT_MIX)
	VT_LEFS="$(VT_LEFS)" VT_LIBS="$(call CHECK_LIBERTY,TT)" VT_DEF=$(abspath $<) \
	    $(LAYPNR) -exit -threads $(THREADS) scripts/vt_mix_leakage.tcl > $(VT_MIX)/pts_tile_leakage.log 2>&1 \
	    || { tail -20 $(VT_MIX)/pts_tile_leakage.log; exit 1; }
	grep '^vt_mix' $(VT_MIX)/pts_tile_leakage.log
	python3 scripts/vt_mix.py --def $< --level pts_tile

# the tile and SRAM leakage stands under "other"; the mix counts the top's own cells only
vt-mix-top: $(VT_TOP_DEF)
	test -f $(TILE_TYPICAL_LIB)
	mkdir -p $(VT_MIX)
	VT_LEFS="$(VT_LEFS) $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(BUILD)/views/pts_tile.lef" \
	VT_LIBS="$(call CHECK_LIBERTY,TT) $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib $(TILE_TYPICAL_LIB)" \
	VT_DEF=$(abspath $<) \
	    $(LAYPNR) -exit -threads $(THREADS) scripts/vt_mix_leakage.tcl > $(VT_MIX)/pts_top_leakage.log 2>&1 \
	    || { tail -20 $(VT_MIX)/pts_top_leakage.log; exit 1; }
	grep '^vt_mix' $(VT_MIX)/pts_top_leakage.log
	python3 scripts/vt_mix.py --def $< --level pts_top

# a DEF with every RVT cell turned SLVT must fail the mix
vt-mix-case: $(VT_TILE_DEF)
	mkdir -p $(VT_MIX)
	sed '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $(VT_MIX)/case.def
	! python3 scripts/vt_mix.py --def $(VT_MIX)/case.def --level case > $(VT_MIX)/case.log
	grep -E 'FAIL|SLVT|RVT' $(VT_MIX)/case.log

# flat timing of the routed top with the routed tile netlist and parasitics under each instance;
# flat-timing-tile runs the same script on the tile alone
# It runs in sta: laypnr read the tiles' parasitics under -path with cell delays up to 9 ps slower a
# stage and clock arrivals 47 ps later inside the tiles than sta and than the tile timed alone.
# Both modes at both grades run side by side, one thread each.
STA := $(shell command -v sta)
FLAT := $(CHECKS)/flat_timing
FLAT_RUN = PLATFORM_DIR=$(PLATFORM_DIR) $(STA) -no_splash -exit scripts/flat_timing.tcl

flat-timing: $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef
	mkdir -p $(FLAT)
	for period in 833 1000; do for mode in func shift; do \
	    { FLAT_TOP=pts_top FLAT_NETLISTS="$(TOP_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.v" \
	      FLAT_SPEF=$(TOP_RESULTS)/6_final.spef FLAT_BLOCK_SPEFS="pts_tile $(TILE_RESULTS)/6_final.spef" \
	      FLAT_MACRO_LIBS=$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib FLAT_SDC=$(TOP_SDC) \
	      FLAT_REPORT=$(FLAT)/pts_top_$${mode}_$$period.txt SIGNOFF_MODE=$$mode CORE_PERIOD_PS=$$period \
	      $(FLAT_RUN) > $(FLAT)/pts_top_$${mode}_$$period.log 2>&1; echo $$? > $(FLAT)/pts_top_$${mode}_$$period.status; } & \
	done; done; wait
	for period in 833 1000; do for mode in func shift; do \
	    grep '^flat_timing' $(FLAT)/pts_top_$${mode}_$$period.log | sed "s/^flat_timing: /flat_timing: $$period ps /"; \
	    test "$$(cat $(FLAT)/pts_top_$${mode}_$$period.status)" = 0 && test -s $(FLAT)/pts_top_$${mode}_$$period.txt || exit 1; \
	done; done

flat-timing-tile: $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef
	mkdir -p $(FLAT)
	for period in 833 1000; do for mode in func shift; do \
	    { FLAT_TOP=pts_tile FLAT_NETLISTS=$(TILE_RESULTS)/6_final.v FLAT_SPEF=$(TILE_RESULTS)/6_final.spef \
	      FLAT_BLOCK_SPEFS="" FLAT_MACRO_LIBS="" FLAT_SDC=$(TILE_SDC) \
	      FLAT_REPORT=$(FLAT)/pts_tile_$${mode}_$$period.txt SIGNOFF_MODE=$$mode CORE_PERIOD_PS=$$period \
	      $(FLAT_RUN) > $(FLAT)/pts_tile_$${mode}_$$period.log 2>&1; echo $$? > $(FLAT)/pts_tile_$${mode}_$$period.status; } & \
	done; done; wait
	for period in 833 1000; do for mode in func shift; do \
	    grep '^flat_timing' $(FLAT)/pts_tile_$${mode}_$$period.log | sed "s/^flat_timing: /flat_timing: $$period ps /"; \
	    test "$$(cat $(FLAT)/pts_tile_$${mode}_$$period.status)" = 0 && test -s $(FLAT)/pts_tile_$${mode}_$$period.txt || exit 1; \
	done; done

# flat timing of the tile on a copy of its parasitics without every tenth net, which must fail
flat-timing-case: $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef
	mkdir -p $(FLAT)
	awk '/^\*D_NET/ {count++; skip = (count % 10 == 0)} skip && /^\*END/ {skip = 0; next} !skip' \
	    $(TILE_RESULTS)/6_final.spef > $(FLAT)/case_nets_missing.spef
	! FLAT_TOP=pts_tile FLAT_NETLISTS=$(TILE_RESULTS)/6_final.v FLAT_SPEF=$(FLAT)/case_nets_missing.spef \
	    FLAT_BLOCK_SPEFS="" FLAT_MACRO_LIBS="" FLAT_SDC=$(TILE_SDC) \
	    FLAT_REPORT=$(FLAT)/case_nets_missing.txt SIGNOFF_MODE=func $(FLAT_RUN) > $(FLAT)/case_nets_missing.log 2>&1
	grep '^flat_timing: .*without parasitics\|FAIL .* drivers with loads' $(FLAT)/case_nets_missing.log
	grep -q 'FAIL .* drivers with loads have no parasitics' $(FLAT)/case_nets_missing.log

# Vt recovery on a copy of the routed tile; VT_MIN_RVT and VT_MAX_SLVT may be set tighter than the
# requirement to exercise the hook, since the tile meets the mix without it
VT_RECOVERY := $(CHECKS)/vt_recovery

vt-recovery-tile: $(TILE_RESULTS)/6_final.odb $(TILE_RESULTS)/6_final.spef
	mkdir -p $(VT_RECOVERY)
	VT_ODB=$(abspath $<) VT_SDC=$(abspath $(TILE_SDC)) VT_SPEF=$(abspath $(TILE_RESULTS))/6_final.spef \
	VT_OUT=$(VT_RECOVERY) SIGNOFF_MODE=func PLATFORM_DIR=$(PLATFORM_DIR) \
	    $(LAYPNR) -exit -threads $(THREADS) scripts/vt_mix_recovery_trial.tcl > $(VT_RECOVERY)/recovery.log 2>&1 \
	    || { tail -20 $(VT_RECOVERY)/recovery.log; exit 1; }
	grep '^vt_recovery' $(VT_RECOVERY)/recovery.log
	VT_LEFS="$(VT_LEFS)" VT_LIBS="$(call CHECK_LIBERTY,TT)" VT_DEF=$(VT_RECOVERY)/recovered.def \
	    $(LAYPNR) -exit -threads $(THREADS) scripts/vt_mix_leakage.tcl > $(VT_RECOVERY)/leakage.log 2>&1 \
	    || { tail -20 $(VT_RECOVERY)/leakage.log; exit 1; }
	grep '^vt_mix: leakage at' $(VT_RECOVERY)/leakage.log
	for mode in func shift; do \
	    FLAT_TOP=pts_tile FLAT_NETLISTS=$(VT_RECOVERY)/recovered.v FLAT_SPEF=$(TILE_RESULTS)/6_final.spef \
	    FLAT_BLOCK_SPEFS="" FLAT_MACRO_LIBS="" FLAT_SDC=$(TILE_SDC) \
	    FLAT_REPORT=$(VT_RECOVERY)/timing_$$mode.txt SIGNOFF_MODE=$$mode \
	    $(FLAT_RUN) > $(VT_RECOVERY)/timing_$$mode.log 2>&1; status=$$?; \
	    grep '^flat_timing: pts_tile ' $(VT_RECOVERY)/timing_$$mode.log; \
	    test $$status -eq 0 || exit 1; \
	done
	! grep -q 'vt_recovery: FAIL' $(VT_RECOVERY)/recovery.log
