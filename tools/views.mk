# views written by laypnr from each level's final database, one corner a session, and the hand-off

VIEWS := $(BUILD)/views
VIEWS_CORNERS := slow fast typical
TILE_FINAL := $(TILE_RESULTS)/6_final.odb
TOP_FINAL := $(TOP_RESULTS)/6_final.odb

# $(1) cell, $(2) results folder, $(3) mode of the constraints, $(4) macro views (CORNER is replaced)
views_run = for corner in $(VIEWS_CORNERS); do \
	    VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_CELL=$(1) VIEWS_CORNER=$$corner VIEWS_ODB=$(abspath $(2))/6_final.odb \
	    VIEWS_SPEF=$(abspath $(2))/6_final.spef VIEWS_SDC=$(abspath $(VIEWS))/$(1)_views.sdc \
	    VIEWS_MACRO_LIBS="$(4)" PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SIGNOFF_MODE=$(3) \
	    $(LAYPNR) -exit -threads $(THREADS) flow/pts_top/views.tcl > $(VIEWS)/$(1)_$$corner.log 2>&1 \
	    || { tail -30 $(VIEWS)/$(1)_$$corner.log; exit 1; }; \
	    grep -E "^worst slack" $(VIEWS)/$(1)_$$corner.log | sed "s/^/$(1) $$corner: /"; \
	done

.PHONY: views-tile views-top handoff

$(VIEWS)/%_views.sdc: constraints/%.sdc
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

# tile: its shift-mode constraints hold no case analysis, so the view keeps the scan enable, scan
# input and clock-gate test arcs that the top's shift timing needs
views-tile: $(VIEWS)/pts_tile.lef

$(VIEWS)/pts_tile.lef $(addprefix $(VIEWS)/pts_tile_,$(addsuffix .lib,$(VIEWS_CORNERS))) &: \
		$(TILE_FINAL) $(TILE_RESULTS)/6_final.spef $(VIEWS)/pts_tile_views.sdc flow/pts_top/views.tcl
	$(call views_run,pts_tile,$(TILE_RESULTS),shift,)
	touch $(VIEWS)/pts_tile.lef

# top: in func, since shift holds test_mode at 1, which takes the reset pins past their synchronizers
views-top: $(VIEWS)/pts_top.lef

$(VIEWS)/pts_top.lef $(addprefix $(VIEWS)/pts_top_,$(addsuffix .lib,$(VIEWS_CORNERS))) &: \
		$(TOP_FINAL) $(TOP_RESULTS)/6_final.spef $(VIEWS)/pts_top_views.sdc $(VIEWS)/pts_tile.lef flow/pts_top/views.tcl
	$(call views_run,pts_top,$(TOP_RESULTS),func,$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(abspath $(VIEWS))/pts_tile_CORNER.lib)
	touch $(VIEWS)/pts_top.lef

# abstracts held to the M6 bands, with each level's own M6 metal from its GDS; the case runs the
# same check on a tile abstract whose band is covered, which must fail, and needs no layout (CI)
.PHONY: floorplan-check-abstract floorplan-case-abstract

floorplan-check-abstract: $(VIEWS)/pts_tile.lef $(VIEWS)/pts_top.lef
	python3 scripts/check_abstract.py --lef $(VIEWS)/pts_tile.lef --gds $(TILE_RESULTS)/6_final.gds --def $(TILE_RESULTS)/6_final.def
	python3 scripts/check_abstract.py --lef $(VIEWS)/pts_top.lef --tile-lef $(VIEWS)/pts_tile.lef \
	    --config flow/pts_top/config.mk --gds $(TOP_RESULTS)/6_final.gds --def $(TOP_RESULTS)/6_final.def

floorplan-case-abstract:
	mkdir -p $(BUILD)/checks
	! python3 scripts/check_abstract.py --lef tests/cases/abstract_band_covered.lef > $(BUILD)/checks/abstract_case.log
	cat $(BUILD)/checks/abstract_case.log
	grep -q "FAIL  pts_tile M6 band y 22.500 to 45.000 um free of obstructions" $(BUILD)/checks/abstract_case.log
	grep -q "FAIL  pts_tile M6 band y 22.500 to 45.000 um free of pins (VDD" $(BUILD)/checks/abstract_case.log

# hand-off of both levels from their final databases: GDS, abstract and Liberty by corner as above;
# layout and simulation netlists; parasitics at each RC corner; the constraints of each mode at each
# corner as the timer writes them; the Vt mix; and a manifest
HANDOFF := $(BUILD)/handoff
HANDOFF_WORK := $(VIEWS)/handoff
# the func constraints of each clock grade (1.2 GHz and 1.0 GHz), and shift once
HANDOFF_MODES := func:833:_1200mhz func:1000:_1000mhz shift:833:
HANDOFF_RUN = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 $(LAYPNR) -exit -threads $(THREADS)

# $(1) cell, $(2) results folder, $(3) macro views (CORNER is replaced), $(4) macro LEFs and
# $(5) macro Liberty for the leakage at TT
# A level whose flow ran Vt recovery keeps the database from before it (VT_BEFORE_DB in its results
# folder); its Vt-mix report then gives the shares and leakage at TT of that database too, and the
# hand-off stops when the report lacks them (scripts/vt_report_check.py).
VT_BEFORE_DB := 5_4_eco_before_vt.odb

# $(1) cell, $(2) results folder, $(3) macro LEFs, $(4) macro Liberty
define vt_report
	python3 scripts/vt_mix.py --def $(2)/6_final.def --level $(1) > $(HANDOFF)/$(1)/$(1)_vt_mix.txt || true
	grep -qE "^vt_mix: (PASS|FAIL)" $(HANDOFF)/$(1)/$(1)_vt_mix.txt
	VT_LEFS="$(VT_LEFS) $(3)" VT_LIBS="$(call CHECK_LIBERTY,TT) $(4)" VT_DEF=$(abspath $(2))/6_final.def \
	    $(HANDOFF_RUN) scripts/vt_mix_leakage.tcl > $(HANDOFF_WORK)/$(1)/leakage.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$(1)/leakage.log; exit 1; }
	grep "^vt_mix: leakage" $(HANDOFF_WORK)/$(1)/leakage.log >> $(HANDOFF)/$(1)/$(1)_vt_mix.txt
	if [ -f $(2)/$(VT_BEFORE_DB) ]; then \
	    VT_ODB=$(abspath $(2))/$(VT_BEFORE_DB) VT_DEF=$(abspath $(HANDOFF_WORK))/$(1)/before_vt.def \
	        $(HANDOFF_RUN) scripts/vt_mix_def.tcl > $(HANDOFF_WORK)/$(1)/before_vt_def.log 2>&1 \
	        || { tail -30 $(HANDOFF_WORK)/$(1)/before_vt_def.log; exit 1; }; \
	    python3 scripts/vt_mix.py --def $(HANDOFF_WORK)/$(1)/before_vt.def --level $(1) \
	        > $(HANDOFF_WORK)/$(1)/before_vt_mix.txt; \
	    grep -qE "^vt_mix: (PASS|FAIL)" $(HANDOFF_WORK)/$(1)/before_vt_mix.txt || exit 1; \
	    VT_LEFS="$(VT_LEFS) $(3)" VT_LIBS="$(call CHECK_LIBERTY,TT) $(4)" VT_DEF=$(abspath $(HANDOFF_WORK))/$(1)/before_vt.def \
	        $(HANDOFF_RUN) scripts/vt_mix_leakage.tcl > $(HANDOFF_WORK)/$(1)/before_vt_leakage.log 2>&1 \
	        || { tail -30 $(HANDOFF_WORK)/$(1)/before_vt_leakage.log; exit 1; }; \
	    grep "^vt_mix: leakage" $(HANDOFF_WORK)/$(1)/before_vt_leakage.log >> $(HANDOFF_WORK)/$(1)/before_vt_mix.txt; \
	    sed "s/^vt_mix: /vt_mix: before Vt recovery: /" $(HANDOFF_WORK)/$(1)/before_vt_mix.txt >> $(HANDOFF)/$(1)/$(1)_vt_mix.txt; \
	else \
	    echo "vt_mix: no recovery step runs in the flow, so the leakage at TT above holds before and after recovery" \
	        >> $(HANDOFF)/$(1)/$(1)_vt_mix.txt; \
	fi
	python3 scripts/vt_report_check.py --report $(HANDOFF)/$(1)/$(1)_vt_mix.txt --level $(1) \
	    --before-db $(2)/$(VT_BEFORE_DB) --summary > $(HANDOFF_WORK)/$(1)/vt_summary.txt \
	    || { cat $(HANDOFF_WORK)/$(1)/vt_summary.txt; exit 1; }
	cat $(HANDOFF_WORK)/$(1)/vt_summary.txt >> $(HANDOFF)/$(1)/$(1)_vt_mix.txt
	python3 scripts/vt_report_check.py --report $(HANDOFF)/$(1)/$(1)_vt_mix.txt --level $(1) --before-db $(2)/$(VT_BEFORE_DB)
	cat $(HANDOFF)/$(1)/$(1)_vt_mix.txt
endef

define handoff_level
	rm -rf $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF_WORK)/$(1)
	cp $(2)/6_final.gds $(HANDOFF)/$(1)/$(1).gds
	cp $(VIEWS)/$(1).lef $(addprefix $(VIEWS)/$(1)_,$(addsuffix .lib,$(VIEWS_CORNERS))) $(HANDOFF)/$(1)/
	HANDOFF_DIR=$(abspath $(HANDOFF))/$(1) HANDOFF_CELL=$(1) HANDOFF_ODB=$(abspath $(2))/6_final.odb \
	    $(HANDOFF_RUN) flow/handoff_netlist.tcl > $(HANDOFF_WORK)/$(1)/netlist.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$(1)/netlist.log; exit 1; }
	grep -v "^// generated-by" $(2)/6_final.v > $(HANDOFF_WORK)/$(1)/flow_netlist.v
	grep -v "^// generated-by" $(HANDOFF)/$(1)/$(1)_sim.v | cmp -s - $(HANDOFF_WORK)/$(1)/flow_netlist.v \
	    && echo "$(1): simulation netlist equal to the flow's 6_final.v" \
	    || echo "$(1): simulation netlist differs from the flow's 6_final.v"
	HANDOFF_DIR=$(abspath $(HANDOFF))/$(1) HANDOFF_CELL=$(1) HANDOFF_ODB=$(abspath $(2))/6_final.odb \
	    $(HANDOFF_RUN) flow/handoff_spef.tcl > $(HANDOFF_WORK)/$(1)/spef.log 2>&1 \
	    || { tail -30 $(HANDOFF_WORK)/$(1)/spef.log; exit 1; }
	for entry in $(HANDOFF_MODES); do \
	    mode=$$(echo $$entry | cut -d: -f1); period=$$(echo $$entry | cut -d: -f2); grade=$$(echo $$entry | cut -d: -f3); \
	    for corner in $(VIEWS_CORNERS); do \
	        name=$(1)_$${mode}$${grade}_$$corner; \
	        export HANDOFF_CORNER=$$corner HANDOFF_MACRO_LIBS="$(3)" HANDOFF_ODB=$(abspath $(2))/6_final.odb \
	            HANDOFF_SPEF=$(abspath $(HANDOFF))/$(1)/$(1)_$$corner.spef HANDOFF_SDC=$(abspath $(HANDOFF))/$(1)/$$name.sdc \
	            HANDOFF_SLACKS=$(abspath $(HANDOFF_WORK))/$(1)/$$name.slacks; \
	        HANDOFF_SOURCE_SDC=constraints/$(1).sdc SIGNOFF_MODE=$$mode CORE_PERIOD_PS=$$period \
	            $(HANDOFF_RUN) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/$$name.log 2>&1 \
	            || { tail -30 $(HANDOFF_WORK)/$(1)/$$name.log; exit 1; }; \
	        ! grep -E "^source|reference_pin|at_mean_arrival" $(HANDOFF)/$(1)/$$name.sdc || exit 1; \
	        CORE_PERIOD_PS=$$period $(HANDOFF_RUN) flow/handoff_sdc_check.tcl > $(HANDOFF_WORK)/$(1)/$${name}_check.log 2>&1; status=$$?; \
	        grep "^handoff_sdc" $(HANDOFF_WORK)/$(1)/$${name}_check.log | tail -5; \
	        test $$status -eq 0 || exit 1; \
	    done; \
	done
	$(call vt_report,$(1),$(2),$(4),$(5))
endef

.PHONY: handoff-tile handoff-top

handoff-tile: views-tile
	$(call handoff_level,pts_tile,$(TILE_RESULTS),,,)

# the tile and SRAM leakage stands under "other" in the top's Vt report
handoff-top: views-top
	$(call handoff_level,pts_top,$(TOP_RESULTS),$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib \
	    $(abspath $(VIEWS))/pts_tile_CORNER.lib,$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
	    $(VIEWS)/pts_tile.lef,$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib $(VIEWS)/pts_tile_typical.lib)

handoff: handoff-tile handoff-top abstract-compare
	cd $(HANDOFF) && find pts_tile pts_top -type f | sort | xargs sha256sum > MANIFEST
	cd $(HANDOFF) && find pts_tile pts_top -type f | sort | xargs ls -l
