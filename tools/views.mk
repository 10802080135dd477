# tile views for the top, written by laypnr from the tile's final database, one corner a session

VIEWS := $(BUILD)/views
VIEWS_CORNERS := slow fast typical
TILE_FINAL := $(TILE_RESULTS)/6_final.odb

.PHONY: views-tile

views-tile: $(VIEWS)/pts_tile.lef

# the tile SDC without its set_driving_cell lines, in shift mode so that the scan arcs stay
$(VIEWS)/pts_tile_views.sdc: $(TILE_SDC)
	mkdir -p $(@D)
	grep -v '^[[:space:]]*set_driving_cell' $< > $@

$(VIEWS)/pts_tile.lef $(addprefix $(VIEWS)/pts_tile_,$(addsuffix .lib,$(VIEWS_CORNERS))) &: \
		$(TILE_FINAL) $(TILE_RESULTS)/6_final.spef $(VIEWS)/pts_tile_views.sdc flow/pts_top/tile_views.tcl
	for corner in $(VIEWS_CORNERS); do \
	    VIEWS_DIR=$(abspath $(VIEWS)) VIEWS_CORNER=$$corner VIEWS_ODB=$(abspath $(TILE_FINAL)) \
	    VIEWS_SPEF=$(abspath $(TILE_RESULTS))/6_final.spef VIEWS_SDC=$(abspath $(VIEWS))/pts_tile_views.sdc \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SIGNOFF_MODE=shift \
	    $(LAYPNR) -exit -threads $(THREADS) flow/pts_top/tile_views.tcl > $(VIEWS)/$$corner.log 2>&1 \
	    || { tail -30 $(VIEWS)/$$corner.log; exit 1; }; \
	    grep -E "^worst slack" $(VIEWS)/$$corner.log | sed "s/^/$$corner: /"; \
	done
	touch $(VIEWS)/pts_tile.lef
