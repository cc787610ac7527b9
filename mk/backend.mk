# BACK END
include tools/backend.mk

BACKEND := $(FLOW_BUILD)/backend
STREAM = $(FLOW_PYTHON) flow/stream.py --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix --lef ,$(KIT_CELL_LEFS))
KIT_GDS := $(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

# $(call progress,TEXT): a line in the back end's progress notes.
progress = @mkdir -p $(BACKEND) && echo "$$(date +%H:%M) $(1)" >> $(BACKEND)/progress.txt

# Both corners are loaded in the clock tree and routing stages: setup is repaired at SS, hold at SS and FF.
TILE_CORNERS = SLOW_LIBS="$(call kit_libs,SS)" FAST_LIBS="$(call kit_libs,FF)"
TILE_ROUTED := $(TILE)/routed
TILE_ROUTED_VIEWS := $(TILE_ROUTED)/mlse_tile.lef $(foreach corner,SS TT FF,$(TILE_ROUTED)/mlse_tile_$(corner).lib)
BACKEND_SCRIPTS := flow/kit.tcl flow/checks.tcl $(PNR_HOOKS) $(COUPLING_HOOK) $(PNR_CLOSE_HOOKS)

# Repairs at both levels count switching neighbours, and no database keeps that.
STAGE_HOOKS = PNR_HOOKS="$(PNR_HOOKS) $(COUPLING_HOOK)" PNR_CLOSE_HOOKS="$(PNR_CLOSE_HOOKS)"

# The stitch stages build a trial tree with the tree stages' scripts (mk/flow.mk), so their sums
# take in the same hooks, and at the top the routed tile.
$(TILE)/stitch.sum: $(BACKEND_SCRIPTS)
$(TOP)/stitch.sum: $(TILE_ROUTED_VIEWS) flow/procs.tcl $(BACKEND_SCRIPTS)

# TILE
$(TILE)/cts.sum: $(TILE)/stitched.odb $(TILE_SDCS) flow/cts.tcl $(TILE_SETTINGS) $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE) $(CTS_OPTIONS_mlse_tile))

$(TILE)/cts.odb: $(TILE)/cts.sum
	$(call timed,cts,DESIGN=mlse_tile IN=$(TILE)/stitched.odb SDC=$(TILE_SDC) BLOCK_LEFS= LIB_FILES= \
	    $(TILE_CORNERS) $(STAGE_HOOKS) CTS_ARGS="$(CTS_OPTIONS_mlse_tile)" OUT=$@ $(PNR_RUN) flow/cts.tcl)
	$(call progress,mlse_tile clock tree: $(TILE)/logs/cts.log)

$(TILE)/route.sum: $(TILE)/cts.odb $(TILE_SDCS) flow/route.tcl flow/path_groups.tcl $(TILE_SETTINGS) $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE))

$(TILE)/routed.odb: $(TILE)/route.sum
	$(call timed,route,DESIGN=mlse_tile IN=$(TILE)/cts.odb SDC=$(TILE_SDC) BLOCK_LEFS= LIB_FILES= \
	    $(TILE_CORNERS) $(STAGE_HOOKS) OUT=$@ $(PNR_RUN) flow/route.tcl)
	$(call progress,mlse_tile routed: $(TILE)/logs/route.log)

# Power recovery on the routed database: data-path cells only, under the setup guard.
$(TILE)/recover.sum: $(TILE)/routed.odb $(TILE_SDCS) flow/recover.tcl $(TILE_SETTINGS) $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE))

$(TILE)/recovered.odb: $(TILE)/recover.sum
	$(call timed,recover,DESIGN=mlse_tile IN=$(TILE)/routed.odb SDC=$(TILE_SDC) BLOCK_LEFS= LIB_FILES= \
	    $(TILE_CORNERS) $(STAGE_HOOKS) OUT=$@ $(PNR_RUN) flow/recover.tcl)
	$(call progress,mlse_tile power recovery: $(TILE)/logs/recover.log)

$(TILE)/final.sum: $(TILE)/recovered.odb $(TILE_SDCS) flow/finish.tcl $(TILE_SETTINGS) $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),)

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v $(TILE)/final.spef &: $(TILE)/final.sum
	$(call timed,finish,DESIGN=mlse_tile IN=$(TILE)/recovered.odb SDC=$(TILE_SDC) BLOCK_LEFS= LIB_FILES= \
	    $(TILE_CORNERS) OUT=$(TILE)/final.odb $(PNR_RUN) flow/finish.tcl)
	$(call progress,mlse_tile filled and extracted: $(TILE)/logs/finish.log)

$(TILE)/final.gds: $(TILE)/final.def flow/stream.py
	$(call timed,stream,$(STREAM) $(addprefix --merge ,$(KIT_GDS)) --top mlse_tile $< $@)
	$(call progress,mlse_tile streamed: $@)

# Views of the routed tile for the top, each corner in a session of its own.
$(TILE_ROUTED)/mlse_tile_%.lib: $(TILE)/final.odb $(TILE)/final.spef $(TILE_SDCS) flow/routed_views.tcl
	@mkdir -p $(@D)
	$(call timed,routed_view_$*,IN=$(TILE)/final.odb SPEF=$(TILE)/final.spef SDC=$(TILE_SDC) BLOCK_LEFS= \
	    LIB_FILES="$(call kit_libs,$*)" CORNER=$* OUT=$@ $(PNR_RUN) flow/routed_views.tcl)

$(TILE_ROUTED)/mlse_tile.lef: $(TILE)/final.odb flow/abstract.tcl
	@mkdir -p $(@D)
	$(call timed,routed_abstract,IN=$(TILE)/final.odb BLOCK_LEFS= LIB_FILES= OUT=$@ $(PNR_RUN) flow/abstract.tcl)

# TOP
# The top is timed with the routed tile's views, and its GDS takes in the tile's.
MEMORY_BLACK_BOXES := $(addprefix --black-box ,$(MEMORIES))
TOP_CORNERS = SLOW_LIBS="$(call kit_libs,SS) $(MEMORY_LIBS) $(TILE_ROUTED)/mlse_tile_SS.lib" \
    FAST_LIBS="$(call kit_libs,FF) $(MEMORY_LIBS) $(TILE_ROUTED)/mlse_tile_FF.lib"
TOP_BACKEND_VARS = DESIGN=mlse_top SDC=$(TOP_SDC) BLOCK_LEFS="$(MEMORY_LEFS) $(TILE_ROUTED)/mlse_tile.lef" \
    LIB_FILES= $(TOP_CORNERS) $(STAGE_HOOKS)

$(TOP)/cts.sum: $(TOP)/stitched.odb $(TILE_ROUTED_VIEWS) $(TOP_SDCS) flow/cts_top.tcl flow/capture_branch.tcl flow/procs.tcl \
    $(TOP_SETTINGS) $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE) $(CTS_OPTIONS_mlse_top))

$(TOP)/cts_func.odb: $(TOP)/cts.sum
	$(call timed,cts,$(TOP_BACKEND_VARS) IN=$(TOP)/stitched.odb CTS_ARGS="$(CTS_OPTIONS_mlse_top)" OUT=$@ \
	    $(PNR_RUN) flow/cts_top.tcl)
	$(call progress,mlse_top clock tree: $(TOP)/logs/cts.log)

# Hold in shift, where both clock pins carry the tester's clock, is repaired in a session of its own.
$(TOP)/shift.sum: $(TOP)/cts_func.odb $(TOP_SDCS) flow/hold_shift.tcl $(TOP_SETTINGS) $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE))

$(TOP)/cts.odb: $(TOP)/shift.sum
	$(call timed,hold_shift,$(TOP_BACKEND_VARS) IN=$(TOP)/cts_func.odb OUT=$@ $(PNR_RUN) flow/hold_shift.tcl)
	$(call progress,mlse_top hold in shift: $(TOP)/logs/hold_shift.log)

$(TOP)/route.sum: $(TOP)/cts.odb $(TOP_SDCS) flow/route.tcl flow/path_groups.tcl flow/channel_usage.tcl $(TOP_SETTINGS) \
    $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE))

$(TOP)/routed.odb: $(TOP)/route.sum
	$(call timed,route,$(TOP_BACKEND_VARS) IN=$(TOP)/cts.odb OUT=$@ $(PNR_RUN) flow/route.tcl)
	$(call progress,mlse_top routed: $(TOP)/logs/route.log)

$(TOP)/recover.sum: $(TOP)/routed.odb $(TOP_SDCS) flow/recover.tcl $(TOP_SETTINGS) $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE))

$(TOP)/recovered.odb: $(TOP)/recover.sum
	$(call timed,recover,$(TOP_BACKEND_VARS) IN=$(TOP)/routed.odb OUT=$@ $(PNR_RUN) flow/recover.tcl)
	$(call progress,mlse_top power recovery: $(TOP)/logs/recover.log)

$(TOP)/final.sum: $(TOP)/recovered.odb $(TOP_SDCS) flow/finish.tcl $(TOP_SETTINGS) $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),)

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef &: $(TOP)/final.sum
	$(call timed,finish,$(TOP_BACKEND_VARS) IN=$(TOP)/recovered.odb OUT=$(TOP)/final.odb $(PNR_RUN) flow/finish.tcl)
	$(call progress,mlse_top filled and extracted: $(TOP)/logs/finish.log)

$(TOP)/final.gds: $(TOP)/final.def $(TILE)/final.gds $(TILE_ROUTED)/mlse_tile.lef flow/stream.py
	$(call timed,stream,$(STREAM) --lef $(TILE_ROUTED)/mlse_tile.lef $(addprefix --lef ,$(MEMORY_LEFS)) \
	    $(addprefix --merge ,$(KIT_GDS) $(TILE)/final.gds) $(MEMORY_BLACK_BOXES) --top mlse_top $< $@)
	$(call progress,mlse_top streamed: $@)

# Tracks that global routing asks for across the channels between the tiles, from the route stage.
# The report must also stop on the clock tree stage's database, which has no global routes.
.PHONY: channel-usage channel-usage-fail
channel-usage: $(TOP)/routed.odb
	@cat $(TOP)/routed_channels.rpt

$(TOP)/spoiled/channels.txt: $(TOP)/cts.odb flow/channel_usage.tcl flow/channel_report.tcl
	@mkdir -p $(@D)
	@if $(TOP_BACKEND_VARS) IN=$< OUT=$(@D)/channels.rpt $(PNR_RUN) flow/channel_report.tcl > $@.log 2>&1; then \
	    tail -5 $@.log; echo "channel report passed a layout without global routes"; exit 1; fi
	@grep -m1 'no global routing grid\|has no tracks' $@.log | tee $@

channel-usage-fail: $(TOP)/spoiled/channels.txt

# TARGETS
.PHONY: tile-cts tile-route tile-final tile-gds tile-routed-views tile-backend top-cts top-route top-final top-gds top-backend \
    signoff-tile signoff-top
tile-cts: $(TILE)/cts.odb
tile-route: $(TILE)/routed.odb
tile-final: $(TILE)/final.def
tile-gds: $(TILE)/final.gds
tile-routed-views: $(TILE_ROUTED_VIEWS)
tile-backend: tile-gds tile-routed-views

top-cts: $(TOP)/cts.odb
top-route: $(TOP)/routed.odb
top-final: $(TOP)/final.def
top-gds: $(TOP)/final.gds
top-backend: top-gds

# SIGN-OFF
# A whole run takes many minutes and much memory: run one at a time, the tile first, since the top's
# run judges the tile's.
# SIGNOFF_FLAGS adds options to every run: --release for a release, or --record to renew
# runs/signoff.csv (not both in one run). The sign-off's figures do not depend on its thread count,
# which the flow's does, so it has a count of its own.
SIGNOFF_FLAGS ?=
SIGNOFF_THREADS ?= 8
signoff-tile: tile-backend
	$(SIGNOFF) run $(TILE_CONF) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

signoff-top: top-backend
	$(SIGNOFF) run $(TOP_CONF) -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# SCAN HOPS
# Every scan hop of a routed level is traced from its scan input back to the element before it and
# classed by the clock leaves at its ends. The share of hops between flops of one clock that stay
# within one leaf must reach the level's scan_leaf_share_min. The spoiled run deals each clock's
# leaf nets out to its flops at random, and must fail.
LEAF_SHARE_LEFS_mlse_tile = $(KIT_CELL_LEFS)
LEAF_SHARE_LEFS_mlse_top = $(KIT_CELL_LEFS) $(MEMORY_LEFS) $(TILE_ROUTED)/mlse_tile.lef
LEAF_SHARE_SOURCES = flow/scan_leaf_share.py flow/cell_growth.py flow/check_layout.py
leaf_share = $(FLOW_PYTHON) flow/scan_leaf_share.py --settings flow/$(LEVEL_$(1))_settings.tcl $(addprefix --lef ,$(LEAF_SHARE_LEFS_$(1)))

$(FLOW_BUILD)/%/scan/leaf_share.txt: $(FLOW_BUILD)/%/final.def $(LEAF_SHARE_SOURCES) flow/%_settings.tcl flow/%$(GRADE_SUFFIX)_settings.tcl
	@mkdir -p $(@D)
	$(call leaf_share,$*) $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(FLOW_BUILD)/%/scan/spoiled/leaf_share.txt: $(FLOW_BUILD)/%/final.def $(LEAF_SHARE_SOURCES) flow/%_settings.tcl flow/%$(GRADE_SUFFIX)_settings.tcl
	@mkdir -p $(@D)
	@if $(call leaf_share,$*) --spoil $< > $@.log 2>&1; then \
	    cat $@.log; echo "leaf share passed a layout with its leaf nets dealt at random"; exit 1; fi
	@grep -m1 '^FAIL' $@.log > $@ || { cat $@.log; echo "the spoiled layout failed for another reason"; exit 1; }
	@cat $@

.PHONY: scan-leaf-share scan-leaf-share-fail
scan-leaf-share: $(TILE)/scan/leaf_share.txt $(TOP)/scan/leaf_share.txt
scan-leaf-share-fail: $(TILE)/scan/spoiled/leaf_share.txt $(TOP)/scan/spoiled/leaf_share.txt

# PICTURES OF THE ROUTED LEVELS
$(TILE)/final.png: $(TILE)/final.def flow/picture.tcl
	IN=$< OUT=$(abspath $@) WIDTH=600 BLOCK_LEFS= LIB_FILES= $(OPENROAD_RUN) flow/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(TOP)/final.png: $(TOP)/final.def flow/picture.tcl
	IN=$< OUT=$(abspath $@) WIDTH=1200 BLOCK_LEFS="$(MEMORY_LEFS) $(TILE)/mlse_tile.lef" LIB_FILES= \
	    $(OPENROAD_RUN) flow/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

.PHONY: pictures-routed
pictures-routed: $(TILE)/final.png $(TOP)/final.png
	mkdir -p doc/pictures
	cp $(TILE)/final.png doc/pictures/$(TILE_LEVEL)_routed.png
	cp $(TOP)/final.png doc/pictures/$(TOP_LEVEL)_routed.png
