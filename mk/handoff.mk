# HAND-OFF VIEWS
# The top as the chip's block and the tile as the top's macro, made from the routed layouts and read
# back. HANDOFF_BACKEND names the targets that bring the layouts up to date first; set it empty to
# take them as they stand.
HANDOFF := $(FLOW_BUILD)/handoff
HANDOFF_CHECK := $(HANDOFF)/check
HANDOFF_SPOILED := $(HANDOFF)/spoiled
HANDOFF_FAILS := $(HANDOFF_SPOILED)/ports_SS.txt $(HANDOFF_SPOILED)/mlse_top_moved_gds.txt \
    $(HANDOFF_SPOILED)/mlse_top_cut_gds.txt $(HANDOFF_SPOILED)/mlse_tile_scan.txt
HANDOFF_BACKEND ?= tile-backend top-backend
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_TOLERANCE := 10
$(HANDOFF)/%: THREADS := $(FLOW_THREADS)

HANDOFF_TOP_LAYOUT = $(TOP)
HANDOFF_TOP_CHAINS = $(TOP)/stitched.chains
SNAPSHOT := $(HANDOFF)/layouts
SNAP_TOP = $(SNAPSHOT)/$(patsubst $(FLOW_BUILD)/%,%,$(HANDOFF_TOP_LAYOUT))
SNAP_TOP_CHAINS = $(SNAPSHOT)/$(patsubst $(FLOW_BUILD)/%,%,$(HANDOFF_TOP_CHAINS))
SNAP_TILE := $(SNAPSHOT)/mlse_tile
HANDOFF_SOURCES = $(addprefix $(HANDOFF_TOP_LAYOUT)/final.,gds def odb v spef) $(HANDOFF_TOP_CHAINS) \
    $(addprefix $(TILE)/final.,gds def odb v spef) $(TILE)/stitched.chains $(TILE_ROUTED_VIEWS)
TOP_VIEW_LEFS := $(MEMORY_LEFS) $(HANDOFF)/mlse_tile/mlse_tile.lef
SCAN_LEFS := $(KIT_CELL_LEFS) $(MEMORY_LEFS)

# $(call handoff_timed,STEP,COMMAND): runs the command with its log in $(HANDOFF)/logs and its time
# added to $(HANDOFF)/times.txt.
define handoff_timed
	@mkdir -p $(@D) $(HANDOFF)/logs
	@start=$$(date +%s); \
	( $(2) ) > $(HANDOFF)/logs/$(1).log 2>&1 || { tail -30 $(HANDOFF)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF)/times.txt
endef

# The routed layouts, chain reports and the tile's routed views are copied aside together, and
# every view is made from the copies, so views made while a layout is being rebuilt can't mix two
# runs. The sum changes, and every view is remade, only when a source has changed.
$(HANDOFF)/layouts.sum: $(HANDOFF_BACKEND) FORCE
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/handoff_snapshot.py --root $(FLOW_BUILD) --dest $(SNAPSHOT) -o $@ $(HANDOFF_SOURCES)

# TILE
$(HANDOFF)/mlse_tile/mlse_tile.gds: $(HANDOFF)/layouts.sum
	@mkdir -p $(@D)
	cp $(SNAP_TILE)/final.gds $@

$(HANDOFF)/mlse_tile/mlse_tile.v: $(HANDOFF)/layouts.sum
	@mkdir -p $(@D)
	cp $(SNAP_TILE)/final.v $@

$(HANDOFF)/mlse_tile/mlse_tile.lef: $(HANDOFF)/layouts.sum
	@mkdir -p $(@D)
	cp $(SNAP_TILE)/routed/mlse_tile.lef $@

$(HANDOFF)/mlse_tile/mlse_tile_%.lib: $(HANDOFF)/layouts.sum
	@mkdir -p $(@D)
	cp $(SNAP_TILE)/routed/mlse_tile_$*.lib $@

# The kit has one set of extraction rules, so every corner's file is the one extraction.
$(HANDOFF)/mlse_tile/mlse_tile_%.spef: $(HANDOFF)/layouts.sum
	@mkdir -p $(@D)
	cp $(SNAP_TILE)/final.spef $@

$(HANDOFF)/mlse_tile/mlse_tile_%.sdc: $(HANDOFF)/layouts.sum $(TILE_SDCS) flow/handoff_sdc.tcl
	$(call handoff_timed,mlse_tile_$*_sdc,IN=$(SNAP_TILE)/final.odb SPEF=$(SNAP_TILE)/final.spef SDC=$(TILE_SDC) \
	    BLOCK_LEFS= LIB_FILES="$(call kit_libs,SS)" MODE=$* OUT=$@ $(PNR_RUN) flow/handoff_sdc.tcl)

$(HANDOFF)/mlse_tile/mlse_tile_scan_chains.csv $(HANDOFF)/mlse_tile/mlse_tile_scan_order.csv &: \
    $(HANDOFF)/mlse_tile/mlse_tile.v $(HANDOFF)/layouts.sum flow/handoff_scan.py
	$(call handoff_timed,mlse_tile_scan,$(FLOW_PYTHON) flow/handoff_scan.py $< --module mlse_tile \
	    $(addprefix --lef ,$(SCAN_LEFS)) --expect $(SNAP_TILE)/stitched.chains \
	    --chains $(@D)/mlse_tile_scan_chains.csv --order $(@D)/mlse_tile_scan_order.csv)

# TOP
$(HANDOFF)/mlse_top/mlse_top.gds: $(HANDOFF)/layouts.sum
	@mkdir -p $(@D)
	cp $(SNAP_TOP)/final.gds $@

$(HANDOFF)/mlse_top/mlse_top.v: $(HANDOFF)/layouts.sum
	@mkdir -p $(@D)
	cp $(SNAP_TOP)/final.v $@

$(HANDOFF)/mlse_top/mlse_top_%.spef: $(HANDOFF)/layouts.sum
	@mkdir -p $(@D)
	cp $(SNAP_TOP)/final.spef $@

$(HANDOFF)/mlse_top/mlse_top.lef: $(HANDOFF)/layouts.sum $(HANDOFF)/mlse_tile/mlse_tile.lef flow/abstract.tcl
	$(call handoff_timed,mlse_top_abstract,IN=$(SNAP_TOP)/final.odb BLOCK_LEFS="$(TOP_VIEW_LEFS)" LIB_FILES= OUT=$@ \
	    $(PNR_RUN) flow/abstract.tcl)

$(HANDOFF)/mlse_top/mlse_top_%.sdc: $(HANDOFF)/layouts.sum $(HANDOFF)/mlse_tile/mlse_tile_SS.lib $(TOP_SDCS) flow/handoff_sdc.tcl
	$(call handoff_timed,mlse_top_$*_sdc,IN=$(SNAP_TOP)/final.odb SPEF=$(SNAP_TOP)/final.spef SDC=$(TOP_SDC) \
	    BLOCK_LEFS="$(TOP_VIEW_LEFS)" LIB_FILES="$(call kit_libs,SS) $(MEMORY_LIBS) $(HANDOFF)/mlse_tile/mlse_tile_SS.lib" \
	    MODE=$* OUT=$@ $(PNR_RUN) flow/handoff_sdc.tcl)

$(HANDOFF)/mlse_top/mlse_top_scan_chains.csv $(HANDOFF)/mlse_top/mlse_top_scan_order.csv &: \
    $(HANDOFF)/mlse_top/mlse_top.v $(HANDOFF)/mlse_tile/mlse_tile_scan_chains.csv $(HANDOFF)/mlse_tile/mlse_tile.lef \
    flow/handoff_scan.py
	$(call handoff_timed,mlse_top_scan,$(FLOW_PYTHON) flow/handoff_scan.py $< --module mlse_top \
	    $(addprefix --lef ,$(SCAN_LEFS) $(HANDOFF)/mlse_tile/mlse_tile.lef) \
	    --block mlse_tile=$(HANDOFF)/mlse_tile/mlse_tile_scan_chains.csv --expect $(SNAP_TOP_CHAINS) \
	    --chains $(@D)/mlse_top_scan_chains.csv --order $(@D)/mlse_top_scan_order.csv)

# The top's timing views come from the flat design, the top's netlist with every tile's, each on
# its own parasitics, and like the tile's from the constraints without their driving cells. Each
# corner is written in a session of its own.
HANDOFF_NETLISTS := $(HANDOFF)/mlse_top/mlse_top.v $(HANDOFF)/mlse_tile/mlse_tile.v
handoff_flat = DESIGN=mlse_top BLOCK=mlse_tile PLACEMENTS="$(FLAT_PLACEMENTS)" NETLISTS="$(HANDOFF_NETLISTS)" \
    LIB_FILES="$(call kit_libs,$(1)) $(MEMORY_LIBS)" TOP_SPEF=$(HANDOFF)/mlse_top/mlse_top_$(1).spef \
    BLOCK_SPEF=$(HANDOFF)/mlse_tile/mlse_tile_$(1).spef CLOCK_TREE=1 CORNER=$(1)
handoff_flat_inputs = $(HANDOFF_NETLISTS) $(HANDOFF)/mlse_top/mlse_top_$(1).spef $(HANDOFF)/mlse_tile/mlse_tile_$(1).spef \
    flow/flat_design.tcl

$(HANDOFF_CHECK)/mlse_top_view.sdc: $(TOP_SDCS)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@.new
	@if [ $$(( $$(wc -l < $<) - $$(wc -l < $@.new) )) -ne 1 ]; then \
	    echo "$< should hold one set_driving_cell line"; exit 1; fi
	@mv $@.new $@

$(HANDOFF)/mlse_top/mlse_top_%.lib: $(HANDOFF_NETLISTS) $(HANDOFF)/mlse_top/mlse_top_%.spef $(HANDOFF)/mlse_tile/mlse_tile_%.spef \
    flow/flat_design.tcl $(HANDOFF_CHECK)/mlse_top_view.sdc flow/handoff_model.tcl
	$(call handoff_timed,mlse_top_$*_lib,$(call handoff_flat,$*) SDC=$(HANDOFF_CHECK)/mlse_top_view.sdc OUT=$@ \
	    $(FLAT_RUN) flow/handoff_model.tcl)

# READ-BACK: TIMING
# At every corner the flat run's port slacks, setup and hold, against the top's abstract and view
# of that corner in a wrapper, under the top's constraints.
$(HANDOFF_CHECK)/mlse_top_wrapper.v: $(HANDOFF)/mlse_top/mlse_top.v flow/handoff_wrapper.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/handoff_wrapper.py $< mlse_top $@ --instance u_top

# $(call model_ports,CORNER,LIBERTY,OUT)
model_ports = DESIGN=mlse_top LEF=$(HANDOFF)/mlse_top/mlse_top.lef LIB_FILES="$(call kit_libs,$(1)) $(2)" \
    WRAPPER=$(HANDOFF_CHECK)/mlse_top_wrapper.v SDC=$(TOP_SDC) FLAT=$(HANDOFF_CHECK)/flat_ports_$(1).txt \
    CORNER=$(1) TOLERANCE=$(HANDOFF_TOLERANCE) OUT=$(3) $(FLAT_RUN) flow/handoff_model_ports.tcl
MODEL_PORTS_INPUTS := $(HANDOFF_CHECK)/mlse_top_wrapper.v $(HANDOFF)/mlse_top/mlse_top.lef \
    $(TOP_SDCS) flow/handoff_model_ports.tcl flow/handoff_procs.tcl

define port_check_rule
$(HANDOFF_CHECK)/flat_ports_$(1).txt: $(call handoff_flat_inputs,$(1)) $(TOP_SDCS) flow/handoff_flat_ports.tcl \
    flow/handoff_procs.tcl
	$$(call handoff_timed,flat_ports_$(1),$$(call handoff_flat,$(1)) SDC=$(TOP_SDC) OUT=$$@ \
	    $$(FLAT_RUN) flow/handoff_flat_ports.tcl)

$(HANDOFF_CHECK)/ports_$(1).txt: $(HANDOFF)/mlse_top/mlse_top_$(1).lib $(HANDOFF_CHECK)/flat_ports_$(1).txt $(MODEL_PORTS_INPUTS)
	$$(call handoff_timed,model_ports_$(1),$$(call model_ports,$(1),$$<,$$@))
	@cat $$@
endef
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call port_check_rule,$(corner))))

# READ-BACK: GDS
# Each level's routed DEF is streamed afresh, the top's with the hand-off tile merged, and compared
# with the hand-off GDS.
$(HANDOFF_CHECK)/mlse_tile_fresh.gds: $(HANDOFF)/layouts.sum flow/stream.py
	$(call handoff_timed,mlse_tile_stream,$(STREAM) $(addprefix --merge ,$(KIT_GDS)) --top mlse_tile $(SNAP_TILE)/final.def $@)

$(HANDOFF_CHECK)/mlse_top_fresh.gds: $(HANDOFF)/layouts.sum $(HANDOFF)/mlse_tile/mlse_tile.gds $(HANDOFF)/mlse_tile/mlse_tile.lef flow/stream.py
	$(call handoff_timed,mlse_top_stream,$(STREAM) --lef $(HANDOFF)/mlse_tile/mlse_tile.lef $(addprefix --lef ,$(MEMORY_LEFS)) \
	    $(addprefix --merge ,$(KIT_GDS) $(HANDOFF)/mlse_tile/mlse_tile.gds) $(MEMORY_BLACK_BOXES) --top mlse_top $(SNAP_TOP)/final.def $@)

GDS_CHECK_mlse_tile :=
GDS_CHECK_mlse_top := --block mlse_tile --copies $(words $(FLAT_PLACEMENTS))
# $(call gds_check,LEVEL,GDS,OUT)
SNAP_mlse_top = $(SNAP_TOP)
SNAP_mlse_tile = $(SNAP_TILE)
gds_check = $(FLOW_PYTHON) flow/handoff_gds.py $(2) $(HANDOFF_CHECK)/$(1)_fresh.gds --def $(SNAP_$(1))/final.def \
    --lef $(HANDOFF)/$(1)/$(1).lef --top $(1) $(GDS_CHECK_$(1)) --threads $(FLOW_THREADS) -o $(3)

define gds_rule
$(HANDOFF_CHECK)/$(1)_gds.txt: $(HANDOFF)/$(1)/$(1).gds $(HANDOFF_CHECK)/$(1)_fresh.gds $(HANDOFF)/$(1)/$(1).lef flow/handoff_gds.py
	$$(call handoff_timed,$(1)_gds,$$(call gds_check,$(1),$$<,$$@))
	@cat $$@
endef
$(foreach level,mlse_top mlse_tile,$(eval $(call gds_rule,$(level))))

# MANIFEST
HANDOFF_VIEWS_mlse_tile := \
    gds:mlse_tile.gds:flow/stream.py lef:mlse_tile.lef:flow/abstract.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),lib_$(corner):mlse_tile_$(corner).lib:flow/routed_views.tcl) \
    netlist:mlse_tile.v:flow/finish.tcl \
    $(foreach corner,$(HANDOFF_CORNERS),spef_$(corner):mlse_tile_$(corner).spef:flow/finish.tcl) \
    $(foreach mode,$(HANDOFF_MODES),sdc_$(mode):mlse_tile_$(mode).sdc:flow/handoff_sdc.tcl) \
    scan_chains:mlse_tile_scan_chains.csv:flow/handoff_scan.py scan_order:mlse_tile_scan_order.csv:flow/handoff_scan.py
HANDOFF_VIEWS_mlse_top := $(subst flow/routed_views.tcl,flow/handoff_model.tcl,$(subst mlse_tile,mlse_top,$(HANDOFF_VIEWS_mlse_tile)))
HANDOFF_VIEWS := $(foreach level,mlse_top mlse_tile,$(addprefix $(level):,$(HANDOFF_VIEWS_$(level))))
HANDOFF_FILES := $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF)/$(word 1,$(subst :, ,$(view)))/$(word 3,$(subst :, ,$(view))))
HANDOFF_CHECKS := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK)/ports_$(corner).txt) \
    $(HANDOFF_CHECK)/mlse_top_gds.txt $(HANDOFF_CHECK)/mlse_tile_gds.txt

$(HANDOFF)/manifest: $(HANDOFF_FILES) $(HANDOFF_CHECKS) $(HANDOFF)/layouts.sum flow/handoff_manifest.py
	$(FLOW_PYTHON) flow/handoff_manifest.py write --root $(HANDOFF) $(addprefix --view ,$(HANDOFF_VIEWS)) \
	    --sources $(HANDOFF)/layouts.sum -o $@

runs/handoff-manifest.rst: $(HANDOFF)/manifest $(HANDOFF_FAILS) flow/handoff_manifest.py
	$(FLOW_PYTHON) flow/handoff_manifest.py render $< --check $(HANDOFF_CHECK) --spoiled $(HANDOFF_SPOILED) \
	    --tolerance $(HANDOFF_TOLERANCE) -o $@

# SPOILED INPUTS
# Each read-back check must fail on a spoiled input: the top's FF view read as its SS view, the
# top's GDS with one tile moved by 0.5 um or one wire of its own removed, and the tile's netlist
# with one scan input tied low.
$(HANDOFF_SPOILED)/ports_SS.txt: $(HANDOFF)/mlse_top/mlse_top_FF.lib $(HANDOFF_CHECK)/flat_ports_SS.txt $(MODEL_PORTS_INPUTS)
	@mkdir -p $(@D)
	@if $(call model_ports,SS,$<,$@) > $@.log 2>&1; then \
	    cat $@; echo "the port check passed the FF view in place of the SS view"; exit 1; fi
	@cat $@
	@grep -m1 'differ from the flat run' $@.log

$(HANDOFF_SPOILED)/mlse_top_moved.gds: $(HANDOFF)/mlse_top/mlse_top.gds flow/handoff_spoil_gds.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/handoff_spoil_gds.py $< $@ --move mlse_tile --shift 0.5

$(HANDOFF_SPOILED)/mlse_top_cut.gds: $(HANDOFF)/mlse_top/mlse_top.gds flow/handoff_spoil_gds.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/handoff_spoil_gds.py $< $@ --remove 20/0

$(HANDOFF_SPOILED)/%_gds.txt: $(HANDOFF_SPOILED)/%.gds $(HANDOFF_CHECK)/mlse_top_fresh.gds $(HANDOFF)/mlse_top/mlse_top.lef flow/handoff_gds.py
	@if $(call gds_check,mlse_top,$<,$@) > $@.log 2>&1; then \
	    cat $@; echo "the GDS check passed $<"; exit 1; fi
	@grep FAIL $@

$(HANDOFF_SPOILED)/mlse_tile.v: $(HANDOFF)/mlse_tile/mlse_tile.v
	@mkdir -p $(@D)
	sed "0,/\.SI([^)]*)/s//.SI(1'b0)/" $< > $@
	@if cmp -s $< $@; then echo "no scan input to tie in $<"; exit 1; fi

$(HANDOFF_SPOILED)/mlse_tile_scan.txt: $(HANDOFF_SPOILED)/mlse_tile.v flow/handoff_scan.py
	@if $(FLOW_PYTHON) flow/handoff_scan.py $< --module mlse_tile $(addprefix --lef ,$(SCAN_LEFS)) \
	    --chains $(@D)/mlse_tile_scan_chains.csv --order $(@D)/mlse_tile_scan_order.csv > $@.log 2>&1; then \
	    tail -3 $@.log; echo "the scan trace passed a broken chain"; exit 1; fi
	@grep -m1 'breaks after' $@.log | tee $@

# TARGETS
.PHONY: handoff handoff-manifest handoff-fail
handoff: $(HANDOFF)/manifest
	@cat $(HANDOFF_CHECKS)
	@echo "views, scripts and sums in $<"

handoff-manifest: runs/handoff-manifest.rst

handoff-fail: $(HANDOFF_FAILS)
	@echo "every spoiled hand-off input failed its check"
