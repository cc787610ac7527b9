# SPEED GRADES
# One RTL serves both grades. GRADE=900 builds the 900 MHz levels (mlse_tile_900, mlse_top_900) with
# their own constraints, settings overlays, sign-off configurations and build folder; the default
# builds the 800 MHz levels as before.
GRADE ?= 800
ifeq ($(GRADE),800)
GRADE_SUFFIX :=
FLOW_BUILD ?= build
CLK_PERIOD_PS := 1250
else ifeq ($(GRADE),900)
GRADE_SUFFIX := _900
FLOW_BUILD ?= build/grade900
CLK_PERIOD_PS := 1111
else
$(error GRADE is 800 or 900)
endif
export GRADE_SUFFIX
TILE_LEVEL := mlse_tile$(GRADE_SUFFIX)
TOP_LEVEL := mlse_top$(GRADE_SUFFIX)
TILE_SDC := constraints/$(TILE_LEVEL).sdc
TOP_SDC := constraints/$(TOP_LEVEL).sdc
TILE_SDCS := $(sort constraints/mlse_tile.sdc $(TILE_SDC))
TOP_SDCS := $(sort constraints/mlse_top.sdc $(TOP_SDC))
TILE_SETTINGS := $(sort flow/mlse_tile_settings.tcl flow/$(TILE_LEVEL)_settings.tcl)
TOP_SETTINGS := $(sort flow/mlse_top_settings.tcl flow/$(TOP_LEVEL)_settings.tcl)
TILE_CONF := signoff/$(TILE_LEVEL).toml
TOP_CONF := signoff/$(TOP_LEVEL).toml
LEVEL_mlse_tile := $(TILE_LEVEL)
LEVEL_mlse_top := $(TOP_LEVEL)
SETTINGS_mlse_tile := $(TILE_SETTINGS)
SETTINGS_mlse_top := $(TOP_SETTINGS)
SIGNOFF_BUILD ?= build/signoff

# Threshold plan of the 900 MHz grade: synthesis maps to LVT and RVT, and SLVT comes in only where
# the layout's repair cannot close a path with LVT.
ifeq ($(GRADE),900)
SYNTH_VTS := RVT LVT
endif

# LAYOUT FLOW
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
FLOW_THREADS := 4
FLOW_VTS ?= LVT RVT SLVT
FLOW_PYTHON ?= python3

KIT_LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
vt_tag = $(patsubst LVT,L,$(patsubst RVT,R,$(patsubst SLVT,SL,$(1))))
kit_libs = $(foreach vt,$(FLOW_VTS),\
    $(foreach group,AO OA SIMPLE,$(KIT_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_211120.lib.gz) \
    $(KIT_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
    $(KIT_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
KIT_CELL_LEFS := $(foreach vt,$(FLOW_VTS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
KIT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*

MEMORIES := fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64
MEMORY_LEFS := $(foreach name,$(MEMORIES),$(PLATFORM_DIR)/lef/$(name).lef)
MEMORY_LIBS := $(foreach name,$(MEMORIES),$(KIT_LIB_DIR)/$(name).lib)

COMMON_RTL := $(wildcard rtl/common/*.sv)
TILE_RTL := $(COMMON_RTL) $(wildcard rtl/tile/*.sv)
TOP_RTL := $(COMMON_RTL) $(wildcard rtl/top/*.sv)

TILE := $(FLOW_BUILD)/mlse_tile
TOP := $(FLOW_BUILD)/mlse_top
TILE_VIEWS := $(TILE)/mlse_tile.lef $(foreach corner,SS TT FF,$(TILE)/mlse_tile_$(corner).lib)

export FLOW_DIR := $(CURDIR)/flow
export PLATFORM_DIR
export FLOW_THREADS
export CELL_LEFS := $(KIT_CELL_LEFS)
export DONT_USE_CELLS := $(KIT_DONT_USE)

# INPUT SUMS
# Each stage depends on a sum of its inputs' content and settings, which is rewritten only when
# it changes, so a stage reruns only when what it reads has changed, not when a file was touched.
# $(call input_sum,FILES,WORDS)
define input_sum
	@mkdir -p $(@D)
	@{ md5sum $(1) | sed 's/ .*\// /'; echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(call timed,STAGE,COMMAND): runs the command, keeps its log and adds its run time to times.txt.
define timed
	@mkdir -p $(@D)/logs
	@start=$$(date +%s); \
	( $(2) ) > $(@D)/logs/$(1).log 2>&1 || { tail -30 $(@D)/logs/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(@D)/times.txt
endef

FLOW_SCRIPTS := flow/kit.tcl flow/procs.tcl flow/checks.tcl

# Every tool run of the flow is held to four threads.
$(TILE)/%: THREADS := $(FLOW_THREADS)
$(TOP)/%: THREADS := $(FLOW_THREADS)

# $(call file_list,FILES): the synthesis file list, rewritten only when it changes.
define file_list
	@mkdir -p $(@D)
	@printf '%s\n' $(1) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# TILE
$(TILE)/rtl.f: FORCE
	$(call file_list,$(TILE_RTL))

$(TILE)/synth.sum: $(TILE)/rtl.f $(TILE_RTL) $(TILE_SDCS) $(SYNTH_SCRIPT) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(SYNTH_LIBS))

$(TILE)/synth.v: $(TILE)/synth.sum
	$(call timed,synth,$(call synthesize,mlse_tile,$(TILE)/rtl.f,$(TILE_SDC),$@,$(TILE)/stages))

$(TILE)/floorplan.sum: $(TILE)/synth.v $(TILE_SDCS) flow/floorplan_tile.tcl $(TILE_SETTINGS) $(FLOW_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(FLOW_VTS))

$(TILE)/floorplan.odb: $(TILE)/floorplan.sum
	$(call timed,floorplan,NETLIST=$(TILE)/synth.v SDC=$(TILE_SDC) BLOCK_LEFS= \
	    LIB_FILES="$(call kit_libs,SS)" OUT=$@ $(PNR_RUN) flow/floorplan_tile.tcl)

$(TILE)/scan.sum: $(TILE)/floorplan.odb flow/scan_swap.tcl $(FLOW_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),)

$(TILE)/scan.odb: $(TILE)/scan.sum
	$(call timed,scan,IN=$(TILE)/floorplan.odb BLOCK_LEFS= LIB_FILES="$(call kit_libs,SS)" OUT=$@ \
	    $(PNR_RUN) flow/scan_swap.tcl)

$(TILE)/place.sum: $(TILE)/scan.odb $(TILE_SDCS) flow/place.tcl $(TILE_SETTINGS) $(FLOW_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE))

$(TILE)/placed.odb $(TILE)/placed.def &: $(TILE)/place.sum
	$(call timed,place,DESIGN=mlse_tile IN=$(TILE)/scan.odb SDC=$(TILE_SDC) BLOCK_LEFS= \
	    LIB_FILES="$(call kit_libs,SS)" OUT=$(TILE)/placed.odb OUT_DEF=$(TILE)/placed.def $(PNR_RUN) flow/place.tcl)

# Scan chains are stitched by location after placement, and every later stage reads the stitched database.
# A first stitch walks the flops in clusters of about the tree's leaf size, the clock tree stage's
# script builds a trial tree on it and writes each flop's branch, and the chains are stitched again
# along those branches. The trial takes the tree stage's inputs, which mk/backend.mk adds to the sum.
# The tree builder weighs the data paths, and the hold paths from the scan ports move with the chain
# entries that the second stitch picks from the trial's clock arrivals. The tile therefore builds a
# second trial on that stitch and is stitched a third time along it, which keeps the second trial's
# entries and leaves.
$(TILE)/stitch.sum: $(TILE)/placed.odb $(TILE_SDCS) flow/scan_stitch.tcl flow/clock_branches.tcl flow/cts.tcl \
    $(TILE_SETTINGS) $(FLOW_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE) $(CTS_OPTIONS_mlse_tile))

$(TILE)/stitched.odb $(TILE)/stitched.def $(TILE)/stitched.v $(TILE)/stitched.chains &: $(TILE)/stitch.sum
	@mkdir -p $(TILE)/trial
	$(call timed,stitch_first,DESIGN=mlse_tile IN=$(TILE)/placed.odb SDC=$(TILE_SDC) BLOCK_LEFS= \
	    LIB_FILES="$(call kit_libs,SS)" OUT=$(TILE)/trial/stitched.odb OUT_DEF=$(TILE)/trial/stitched.def $(PNR_RUN) flow/scan_stitch.tcl)
	$(call timed,tree_trial,DESIGN=mlse_tile IN=$(TILE)/trial/stitched.odb SDC=$(TILE_SDC) BLOCK_LEFS= LIB_FILES= \
	    $(TILE_CORNERS) $(STAGE_HOOKS) CTS_ARGS="$(CTS_OPTIONS_mlse_tile)" BRANCHES=$(TILE)/trial/branches.txt \
	    $(PNR_RUN) flow/cts.tcl)
	$(call timed,stitch_second,DESIGN=mlse_tile IN=$(TILE)/placed.odb SDC=$(TILE_SDC) BLOCK_LEFS= \
	    LIB_FILES="$(call kit_libs,SS)" TREE=$(TILE)/trial/branches.txt OUT=$(TILE)/trial/second.odb \
	    OUT_DEF=$(TILE)/trial/second.def $(PNR_RUN) flow/scan_stitch.tcl)
	$(call timed,tree_second,DESIGN=mlse_tile IN=$(TILE)/trial/second.odb SDC=$(TILE_SDC) BLOCK_LEFS= LIB_FILES= \
	    $(TILE_CORNERS) $(STAGE_HOOKS) CTS_ARGS="$(CTS_OPTIONS_mlse_tile)" BRANCHES=$(TILE)/trial/branches_second.txt \
	    $(PNR_RUN) flow/cts.tcl)
	$(call timed,stitch,DESIGN=mlse_tile IN=$(TILE)/placed.odb SDC=$(TILE_SDC) BLOCK_LEFS= LIB_FILES="$(call kit_libs,SS)" \
	    TREE=$(TILE)/trial/branches_second.txt OUT=$(TILE)/stitched.odb OUT_DEF=$(TILE)/stitched.def $(PNR_RUN) flow/scan_stitch.tcl)

$(TILE)/timing.rpt: $(TILE)/stitched.odb $(TILE_SDCS) flow/timing.tcl flow/path_groups.tcl
	$(call timed,timing,GROUPS=$(TILE)/timing_groups.rpt DESIGN=mlse_tile IN=$(TILE)/stitched.odb SDC=$(TILE_SDC) BLOCK_LEFS= \
	    LIB_FILES="$(call kit_libs,SS)" $(PNR_RUN) flow/timing.tcl)
	@cp $(@D)/logs/timing.log $@

# Each corner's view is written in a session of its own, so no corner's delays leak into another's.
$(TILE)/mlse_tile_%.lib: $(TILE)/stitched.odb $(TILE_SDCS) flow/views.tcl
	$(call timed,view_$*,IN=$(TILE)/stitched.odb SDC=$(TILE_SDC) BLOCK_LEFS= \
	    LIB_FILES="$(call kit_libs,$*)" CORNER=$* OUT=$@ $(PNR_RUN) flow/views.tcl)

$(TILE)/mlse_tile.lef: $(TILE)/stitched.odb flow/abstract.tcl
	$(call timed,abstract,IN=$(TILE)/stitched.odb BLOCK_LEFS= LIB_FILES="$(call kit_libs,SS)" OUT=$@ \
	    $(PNR_RUN) flow/abstract.tcl)

# TOP
# The tile is a black box in synthesis and a block in layout, seen through its placed views.
# The tile's RTL stays out of the top's list, so the tile is a cell of its placed SS view.
$(TOP)/rtl.f: FORCE
	$(call file_list,$(TOP_RTL))

$(TOP)/synth.sum: $(TOP)/rtl.f $(TOP_RTL) $(TOP_SDCS) $(SYNTH_SCRIPT) $(TILE)/mlse_tile_SS.lib FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(SYNTH_LIBS))

$(TOP)/synth.v: private SYNTH_LIBS += $(TILE)/mlse_tile_SS.lib
$(TOP)/synth.v: $(TOP)/synth.sum
	$(call timed,synth,$(call synthesize,mlse_top,$(TOP)/rtl.f,$(TOP_SDC),$@,))

# The top once more with each unit under mlse_top and mlse_south kept, to count cells by unit.
TOP_UNITS := mlse_reset_sync mlse_top_step mlse_top_input mlse_top_boot mlse_top_symbuf mlse_sram_256x128 \
    mlse_top_lane mlse_top_second mlse_top_collect mlse_top_reorder mlse_sram_256x64 mlse_top_output \
    mlse_south mlse_clock_gate mlse_south_sched mlse_reg_port mlse_sync mlse_table_init mlse_solver \
    mlse_const_gen mlse_south_access mlse_table_ctrl mlse_sram_64x256 mlse_cst_bus mlse_stats_capture \
    mlse_stats_ctrl mlse_sram_128x64
$(TOP)/units/synth.v: private SYNTH_LIBS += $(TILE)/mlse_tile_SS.lib
$(TOP)/units/synth.v: $(TOP)/rtl.f $(TOP_RTL) $(TOP_SDCS) $(SYNTH_SCRIPT) $(TILE)/mlse_tile_SS.lib
	export KEEP="$(TOP_UNITS)"; $(call synthesize,mlse_top,$(TOP)/rtl.f,$(TOP_SDC),$@,)

$(TOP)/units/cells.txt: $(TOP)/units/synth.v $(TOP)/synth.v flow/cell_breakdown.py
	$(FLOW_PYTHON) flow/cell_breakdown.py $< $(TOP)/synth.v > $@.new && mv $@.new $@
	@cat $@

.PHONY: cell-breakdown
cell-breakdown: $(TOP)/units/cells.txt

# The cells that the layout stages added to a level's netlist, by class, from the finished layout.
# The clock tree stage's input tells the repair buffers of placement from those of later stages.
GROWTH_LEFS_mlse_tile = $(KIT_CELL_LEFS)
GROWTH_LEFS_mlse_top = $(KIT_CELL_LEFS) $(MEMORY_LEFS) $(TILE_ROUTED)/mlse_tile.lef
cell_growth = $(FLOW_PYTHON) flow/cell_growth.py --netlist $(FLOW_BUILD)/$(1)/synth.v \
    --before-tree $(FLOW_BUILD)/$(1)/stitched.def $(addprefix --lef ,$(GROWTH_LEFS_$(1)))

$(FLOW_BUILD)/%/units/growth.txt: $(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/stitched.def $(FLOW_BUILD)/%/synth.v flow/cell_growth.py
	@mkdir -p $(@D)
	$(call cell_growth,$*) $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The count must also stop on a layout cut short, here the first three fifths of the DEF.
$(FLOW_BUILD)/%/units/spoiled/growth.txt: $(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/stitched.def $(FLOW_BUILD)/%/synth.v \
    flow/cell_growth.py
	@mkdir -p $(@D)
	head -n $$(( $$(wc -l < $<) * 3 / 5 )) $< > $(@D)/final.def
	@if $(call cell_growth,$*) $(@D)/final.def > $@.log 2>&1; then \
	    tail -5 $@.log; echo "cell growth passed a DEF cut short"; exit 1; fi
	@grep -m1 'cut short' $@.log | tee $@

.PHONY: cell-growth cell-growth-tile
cell-growth: $(TOP)/units/growth.txt $(TOP)/units/spoiled/growth.txt
cell-growth-tile: $(TILE)/units/growth.txt $(TILE)/units/spoiled/growth.txt

# EMPTY AREA
# Core area that holds no cell, macro or keep-out, in bins of one power strap pitch.
$(TOP)/units/empty_area.txt: $(TOP)/final.odb flow/empty_area.tcl
	@mkdir -p $(@D)
	$(call timed,empty_area,DESIGN=mlse_top $(TOP_LAYOUT_VARS) IN=$< BIN=5.4 WINDOW_TILES="u_tile5 u_tile6 u_tile7" \
	    OUT=$@.new $(PNR_RUN) flow/empty_area.tcl)
	@mv $@.new $@
	@cat $@

.PHONY: empty-area
empty-area: $(TOP)/units/empty_area.txt

TOP_LAYOUT_VARS = BLOCK_LEFS="$(MEMORY_LEFS) $(TILE)/mlse_tile.lef" \
    LIB_FILES="$(call kit_libs,SS) $(MEMORY_LIBS) $(TILE)/mlse_tile_SS.lib"

$(TOP)/floorplan.sum: $(TOP)/synth.v $(TILE_VIEWS) $(TOP_SDCS) flow/floorplan_top.tcl $(TOP_SETTINGS) \
    flow/mlse_top_pins.tcl $(FLOW_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(FLOW_VTS))

$(TOP)/floorplan.odb: $(TOP)/floorplan.sum
	$(call timed,floorplan,NETLIST=$(TOP)/synth.v SDC=$(TOP_SDC) $(TOP_LAYOUT_VARS) OUT=$@ \
	    $(PNR_RUN) flow/floorplan_top.tcl)

$(TOP)/scan.sum: $(TOP)/floorplan.odb flow/scan_swap.tcl $(FLOW_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),)

$(TOP)/scan.odb: $(TOP)/scan.sum
	$(call timed,scan,IN=$(TOP)/floorplan.odb $(TOP_LAYOUT_VARS) OUT=$@ $(PNR_RUN) flow/scan_swap.tcl)

$(TOP)/place.sum: $(TOP)/scan.odb $(TILE_VIEWS) $(TOP_SDCS) flow/place.tcl flow/planned_trees.tcl \
    flow/scan_enable_tree.tcl $(NET_LAYERS_HOOK) $(TOP_SETTINGS) $(FLOW_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE))

$(TOP)/placed.odb $(TOP)/placed.def &: $(TOP)/place.sum
	$(call timed,place,DESIGN=mlse_top IN=$(TOP)/scan.odb SDC=$(TOP_SDC) $(TOP_LAYOUT_VARS) \
	    NET_LAYERS_HOOK=$(NET_LAYERS_HOOK) OUT=$(TOP)/placed.odb OUT_DEF=$(TOP)/placed.def $(PNR_RUN) flow/place.tcl)

# The top's chains run on through the tiles' chains, and a lockup latch sits at each change of clock.
# The top is stitched twice too, around a trial tree that sees the routed tile, as the tree stage does.
$(TOP)/stitch.sum: $(TOP)/placed.odb $(TOP_SDCS) flow/scan_stitch.tcl flow/clock_branches.tcl flow/cts_top.tcl flow/capture_branch.tcl \
    $(TOP_SETTINGS) $(FLOW_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE) $(CTS_OPTIONS_mlse_top))

$(TOP)/stitched.odb $(TOP)/stitched.def $(TOP)/stitched.v $(TOP)/stitched.chains &: $(TOP)/stitch.sum
	@mkdir -p $(TOP)/trial
	$(call timed,stitch_first,DESIGN=mlse_top IN=$(TOP)/placed.odb SDC=$(TOP_SDC) $(TOP_LAYOUT_VARS) \
	    OUT=$(TOP)/trial/stitched.odb OUT_DEF=$(TOP)/trial/stitched.def $(PNR_RUN) flow/scan_stitch.tcl)
	$(call timed,tree_trial,$(TOP_BACKEND_VARS) IN=$(TOP)/trial/stitched.odb CTS_ARGS="$(CTS_OPTIONS_mlse_top)" \
	    BRANCHES=$(TOP)/trial/branches.txt $(PNR_RUN) flow/cts_top.tcl)
	$(call timed,stitch,DESIGN=mlse_top IN=$(TOP)/placed.odb SDC=$(TOP_SDC) $(TOP_LAYOUT_VARS) \
	    TREE=$(TOP)/trial/branches.txt OUT=$(TOP)/stitched.odb OUT_DEF=$(TOP)/stitched.def $(PNR_RUN) flow/scan_stitch.tcl)

$(TOP)/timing.rpt: $(TOP)/stitched.odb $(TOP_SDCS) flow/timing.tcl flow/path_groups.tcl
	$(call timed,timing,GROUPS=$(TOP)/timing_groups.rpt DESIGN=mlse_top IN=$(TOP)/stitched.odb SDC=$(TOP_SDC) $(TOP_LAYOUT_VARS) \
	    $(PNR_RUN) flow/timing.tcl)
	@cp $(@D)/logs/timing.log $@

# LAYOUT CHECKS
CHECK_LEFS_mlse_tile = $(KIT_CELL_LEFS)
CHECK_LEFS_mlse_top = $(KIT_CELL_LEFS) $(MEMORY_LEFS) $(TILE)/mlse_tile.lef
check_layout = $(FLOW_PYTHON) flow/check_layout.py --settings flow/$(LEVEL_$(1))_settings.tcl $(addprefix --lef ,$(CHECK_LEFS_$(1)))

# The check must also be seen to fail: a copy of the stitched DEF with one pin moved to a wrong
# edge is checked too, and that run must fail.
$(FLOW_BUILD)/%/layout_check.txt: $(FLOW_BUILD)/%/stitched.def flow/check_layout.py flow/%_settings.tcl flow/%$(GRADE_SUFFIX)_settings.tcl
	$(call check_layout,$*) $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(FLOW_BUILD)/%/broken/layout_check.txt: $(FLOW_BUILD)/%/stitched.def flow/check_layout.py flow/misplace_pin.py flow/%_settings.tcl flow/%$(GRADE_SUFFIX)_settings.tcl
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/misplace_pin.py $< $(@D)/stitched.def
	@if $(call check_layout,$*) $(@D)/stitched.def > $@.new; then \
	    cat $@.new; echo "layout check passed a DEF with a misplaced pin"; exit 1; fi
	@mv $@.new $@
	@grep FAIL $@

# A copy of the stitched top with one symbol buffer mirrored, so that its pins face away from its
# logic, must fail the memory orientation item and name that memory.
TURNED_MEMORY := u_symbuf3.u_macro

$(TOP)/turned/layout_check.txt: $(TOP)/stitched.def flow/check_layout.py flow/turn_memory.py $(TOP_SETTINGS)
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/turn_memory.py --instance $(TURNED_MEMORY) $< $(@D)/stitched.def
	@if $(call check_layout,mlse_top) $(@D)/stitched.def > $@.new; then \
	    cat $@.new; echo "layout check passed a DEF with a turned memory"; exit 1; fi
	@grep -q '^FAIL  memory_orientation: .*$(TURNED_MEMORY) (.*) pins face' $@.new || \
	    { cat $@.new; echo "memory orientation did not name $(TURNED_MEMORY)"; exit 1; }
	@mv $@.new $@
	@grep FAIL $@

# PIN PLACES
# The top's pins keep release 1.2.1's places (flow/mlse_top_pins.tcl): every signal pin of the
# routed top must stand at its listed centre and layer. A copy with one pin moved must fail.
$(TOP)/pin_places.txt: $(TOP)/final.def flow/check_pins.py flow/mlse_top_pins.tcl
	$(FLOW_PYTHON) flow/check_pins.py --places flow/mlse_top_pins.tcl $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(TOP)/broken/pin_places.txt: $(TOP)/final.def flow/check_pins.py flow/misplace_pin.py flow/mlse_top_pins.tcl
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/misplace_pin.py $< $(@D)/final.def
	@if $(FLOW_PYTHON) flow/check_pins.py --places flow/mlse_top_pins.tcl $(@D)/final.def > $@.new; then \
	    cat $@.new; echo "pin check passed a DEF with a moved pin"; exit 1; fi
	@mv $@.new $@
	@grep FAIL $@

.PHONY: pin-places pin-places-fail
pin-places: $(TOP)/pin_places.txt
pin-places-fail: $(TOP)/broken/pin_places.txt

# TARGETS
.PHONY: FORCE tile-synth tile-floorplan tile-scan tile-place tile-timing tile-views tile-check \
    top-synth top-floorplan top-scan top-place top-timing top-check flow-tile flow-top
FORCE:

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/floorplan.odb
tile-scan: $(TILE)/scan.odb
tile-place: $(TILE)/placed.def
tile-timing: $(TILE)/timing.rpt
tile-views: $(TILE_VIEWS)
tile-check: $(TILE)/layout_check.txt $(TILE)/broken/layout_check.txt
flow-tile: tile-timing tile-views tile-check

top-synth: $(TOP)/synth.v
top-floorplan: $(TOP)/floorplan.odb
top-scan: $(TOP)/scan.odb
top-place: $(TOP)/placed.def
top-timing: $(TOP)/timing.rpt
top-check: $(TOP)/layout_check.txt $(TOP)/broken/layout_check.txt $(TOP)/turned/layout_check.txt
flow-top: top-timing top-check

# FLOW CHECKS ON A BAD INPUT
# The placement stage's checks must stop on a constraint that names a missing pin.
$(TILE)/broken/checks.txt: $(TILE)/placed.odb $(TILE_SDCS) flow/checks.tcl flow/check_placed.tcl
	@mkdir -p $(@D)
	@{ cat $(TILE_SDCS); echo 'set_false_path -to [get_pins no_such_register/D]'; } > $(@D)/bad.sdc
	@if IN=$(TILE)/placed.odb SDC=$(@D)/bad.sdc BLOCK_LEFS= LIB_FILES="$(call kit_libs,SS)" \
	    $(PNR_RUN) flow/check_placed.tcl > $@.log 2>&1; then \
	    tail -5 $@.log; echo "flow checks passed a constraint that matches nothing"; exit 1; fi
	@grep -m1 'match nothing' $@.log | tee $@

.PHONY: tile-checks-fail
tile-checks-fail: $(TILE)/broken/checks.txt

# EQUIVALENCE
# The stitched tile against its RTL, with the test inputs held at their functional values; the
# synthesis stages guide the proof. The RTL ties the scan outputs, so they are taken off the
# reference and off a copy of the netlist.
$(TILE)/equiv.txt: $(TILE)/stitched.v $(TILE)/synth.v
	sed -e '/^module mlse_tile /,/;/{/^ *scan_out,$$/d}' -e 's/^ output \(\[[0-9:]*\] \)\{0,1\}scan_out;/ wire \1scan_out;/' \
	    $< > $(TILE)/stitched_func.v
	@if grep -q 'scan_out,\|output.*scan_out' $(TILE)/stitched_func.v; then echo "scan_out is still a port"; exit 1; fi
	$(call equivalence,$(TILE)/equiv,mlse_tile,$(TILE)/rtl.f,$(TILE)/stitched_func.v,$(TILE)/stages,clk,scan_en=0 test_mode=0,scan_out) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@tail -1 $@.log | tee $@

.PHONY: tile-equiv
tile-equiv: $(TILE)/equiv.txt

# PICTURES
# doc/pictures holds the committed copies, made by this target.
$(TILE)/placed.png: $(TILE)/placed.def flow/picture.tcl
	IN=$< OUT=$(abspath $@) WIDTH=600 BLOCK_LEFS= LIB_FILES= $(OPENROAD_RUN) flow/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(TOP)/placed.png: $(TOP)/placed.def flow/picture.tcl
	IN=$< OUT=$(abspath $@) WIDTH=1200 BLOCK_LEFS="$(MEMORY_LEFS) $(TILE)/mlse_tile.lef" LIB_FILES= \
	    $(OPENROAD_RUN) flow/picture.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

.PHONY: pictures
pictures: $(TILE)/placed.png $(TOP)/placed.png
	mkdir -p doc/pictures
	cp $(TILE)/placed.png doc/pictures/mlse_tile_placed.png
	cp $(TOP)/placed.png doc/pictures/mlse_top_placed.png

# SCAN
.PHONY: tile-stitch top-stitch scan-sim-tile scan-sim-top scan-sim-fail
tile-stitch: $(TILE)/stitched.odb
top-stitch: $(TOP)/stitched.odb

# Shift simulation of the stitched netlists with the kit's cell models: a random pattern through
# every chain, one capture cycle, then a second pattern. The top runs with the stitched tiles and
# the SRAM models. It must also fail when one chain is expected a flop longer than it is.
SCAN_SIM := $(FLOW_BUILD)/scan_sim
SCAN_CELLS := $(SCAN_SIM)/cells.v
SCAN_BENCH := tests/scan/scan_check.sv
SCAN_TILE_NETLISTS := $(TILE)/stitched.v
SCAN_TOP_NETLISTS := $(TOP)/stitched.v $(TILE)/stitched.v $(wildcard tb/models/fakeram*.sv)
$(SCAN_SIM)/%: THREADS := $(FLOW_THREADS)

# $(call scan_sim,LEVEL,NETLISTS,CHAIN_LENGTHS)
scan_sim = $(SIM_RUN) -nospecify --top scan_$(1)_tb $(SCAN_CELLS) $(2) $(SCAN_BENCH) tests/scan/scan_$(1)_tb.sv +chains=$(3)

$(SCAN_CELLS): tests/scan/cell_models.py
	$(FLOW_PYTHON) tests/scan/cell_models.py $(PLATFORM_DIR)/verilog/stdcell $@

$(SCAN_SIM)/tile.lengths: $(TILE)/stitched.chains tests/scan/expected.py
	$(FLOW_PYTHON) tests/scan/expected.py $< -o $@

$(SCAN_SIM)/top.lengths: $(TOP)/stitched.chains $(TILE)/stitched.chains tests/scan/expected.py
	$(FLOW_PYTHON) tests/scan/expected.py $< --block $(TILE)/stitched.chains -o $@

$(SCAN_SIM)/broken/tile.lengths: $(TILE)/stitched.chains tests/scan/expected.py
	$(FLOW_PYTHON) tests/scan/expected.py $< --lengthen 1 -o $@

$(SCAN_SIM)/broken/top.lengths: $(TOP)/stitched.chains $(TILE)/stitched.chains tests/scan/expected.py
	$(FLOW_PYTHON) tests/scan/expected.py $< --block $(TILE)/stitched.chains --lengthen 1 -o $@

$(SCAN_SIM)/tile.txt: $(SCAN_SIM)/tile.lengths $(SCAN_CELLS) $(SCAN_TILE_NETLISTS) $(SCAN_BENCH) tests/scan/scan_tile_tb.sv
	$(call scan_sim,tile,$(SCAN_TILE_NETLISTS),$<) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -q 'scan shift passed' $@.log || { tail -20 $@.log; exit 1; }
	@grep '^chain\|passed' $@.log | tee $@

$(SCAN_SIM)/top.txt: $(SCAN_SIM)/top.lengths $(SCAN_CELLS) $(SCAN_TOP_NETLISTS) $(SCAN_BENCH) tests/scan/scan_top_tb.sv
	$(call scan_sim,top,$(SCAN_TOP_NETLISTS),$<) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -q 'scan shift passed' $@.log || { tail -20 $@.log; exit 1; }
	@grep '^chain\|passed' $@.log | tee $@

$(SCAN_SIM)/broken/tile.txt: $(SCAN_SIM)/broken/tile.lengths $(SCAN_CELLS) $(SCAN_TILE_NETLISTS) $(SCAN_BENCH) tests/scan/scan_tile_tb.sv
	@if $(call scan_sim,tile,$(SCAN_TILE_NETLISTS),$<) > $@.log 2>&1; then \
	    tail -20 $@.log; echo "scan simulation passed a chain of the wrong length"; exit 1; fi
	@grep -m1 'scan mismatches' $@.log | tee $@

$(SCAN_SIM)/broken/top.txt: $(SCAN_SIM)/broken/top.lengths $(SCAN_CELLS) $(SCAN_TOP_NETLISTS) $(SCAN_BENCH) tests/scan/scan_top_tb.sv
	@if $(call scan_sim,top,$(SCAN_TOP_NETLISTS),$<) > $@.log 2>&1; then \
	    tail -20 $@.log; echo "scan simulation passed a chain of the wrong length"; exit 1; fi
	@grep -m1 'scan mismatches' $@.log | tee $@

scan-sim-tile: $(SCAN_SIM)/tile.txt
scan-sim-top: $(SCAN_SIM)/top.txt
scan-sim-fail: $(SCAN_SIM)/broken/tile.txt $(SCAN_SIM)/broken/top.txt
