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

# hand-off: GDS, abstract, Liberty by corner, netlist, parasitics and constraints of both levels;
# LEVEL.sdc is the flow's func constraints as written, LEVEL_modes.sdc the source with both modes
HANDOFF := $(BUILD)/handoff

handoff: views-tile views-top
	for level in pts_tile pts_top; do \
	    results=$$([ $$level = pts_tile ] && echo $(TILE_RESULTS) || echo $(TOP_RESULTS)); \
	    mkdir -p $(HANDOFF)/$$level; \
	    cp $(VIEWS)/$$level.lef $(VIEWS)/$${level}_slow.lib $(VIEWS)/$${level}_fast.lib $(VIEWS)/$${level}_typical.lib $(HANDOFF)/$$level/; \
	    cp $$results/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	    cp $$results/6_final.v $(HANDOFF)/$$level/$$level.v; \
	    cp $$results/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	    cp $$results/6_final.sdc $(HANDOFF)/$$level/$$level.sdc; \
	    cp constraints/$$level.sdc $(HANDOFF)/$$level/$${level}_modes.sdc; \
	done
	ls -l $(HANDOFF)/pts_tile $(HANDOFF)/pts_top
