# OWN SIGN-OFF CHECKS
# CHECK_STAGE=placed (or stitched) times the flow's databases with estimated wires and ideal clocks.
# CHECK_STAGE=final times the netlists and extracted parasitics that the sign-off command writes,
# with propagated clocks. Every check also runs on a spoiled input, where it must fail.
CHECK_STAGE ?= placed
CHECKS ?= $(FLOW_BUILD)/checks/$(CHECK_STAGE)
$(CHECKS)/%: THREADS := $(FLOW_THREADS)

ifeq ($(CHECK_STAGE),final)
FLAT_NETLIST_mlse_top ?= $(SIGNOFF_BUILD)/$(TOP_LEVEL)/layout/final.v
FLAT_NETLIST_mlse_tile ?= $(SIGNOFF_BUILD)/$(TILE_LEVEL)/layout/final.v
FLAT_SPEF_mlse_top_SS ?= $(SIGNOFF_BUILD)/$(TOP_LEVEL)/parasitics/SS.spef
FLAT_SPEF_mlse_top_FF ?= $(SIGNOFF_BUILD)/$(TOP_LEVEL)/parasitics/FF.spef
FLAT_SPEF_mlse_tile_SS ?= $(SIGNOFF_BUILD)/$(TILE_LEVEL)/parasitics/SS.spef
FLAT_SPEF_mlse_tile_FF ?= $(SIGNOFF_BUILD)/$(TILE_LEVEL)/parasitics/FF.spef
FLAT_CLOCK_TREE ?= 1
else
# One estimate serves both corners, because the kit has one set of wire resistances and capacitances.
FLAT_NETLIST_mlse_top ?= $(TOP)/$(CHECK_STAGE).v
FLAT_NETLIST_mlse_tile ?= $(TILE)/$(CHECK_STAGE).v
FLAT_SPEF_mlse_top_SS ?= $(CHECKS)/mlse_top.spef
FLAT_SPEF_mlse_top_FF ?= $(CHECKS)/mlse_top.spef
FLAT_SPEF_mlse_tile_SS ?= $(CHECKS)/mlse_tile.spef
FLAT_SPEF_mlse_tile_FF ?= $(CHECKS)/mlse_tile.spef
FLAT_CLOCK_TREE ?= 0
endif
CHECK_DEF_mlse_top ?= $(TOP)/$(CHECK_STAGE).def
CHECK_DEF_mlse_tile ?= $(TILE)/$(CHECK_STAGE).def

FLAT_RUN ?= $(PNR_RUN)
FLAT_PLACEMENTS := $(foreach n,0 1 2 3 4 5 6 7,u_tile$(n))
FLAT_SOURCES := flow/flat_design.tcl $(TOP_SDCS)
LOOP_REGISTERS := *.u_acs.metric*
SLVT_MAX := 0.25

# ESTIMATED PARASITICS
$(CHECKS)/mlse_tile.spef: $(TILE)/$(CHECK_STAGE).odb flow/parasitics.tcl
	$(call timed,spef_tile,DESIGN=mlse_tile IN=$< BLOCK_LEFS= LIB_FILES="$(call kit_libs,SS)" OUT=$@ \
	    $(PNR_RUN) flow/parasitics.tcl)

$(CHECKS)/mlse_top.spef: $(TOP)/$(CHECK_STAGE).odb flow/parasitics.tcl
	$(call timed,spef_top,DESIGN=mlse_top IN=$< $(TOP_LAYOUT_VARS) OUT=$@ $(PNR_RUN) flow/parasitics.tcl)

# FLAT TIMING
# $(call flat_inputs,CORNER) and $(call flat_vars,CORNER,TILE_SPEF)
flat_inputs = $(FLAT_NETLIST_mlse_top) $(FLAT_NETLIST_mlse_tile) $(FLAT_SPEF_mlse_top_$(1)) $(FLAT_SPEF_mlse_tile_$(1)) $(FLAT_SOURCES)
flat_vars = DESIGN=mlse_top BLOCK=mlse_tile PLACEMENTS="$(FLAT_PLACEMENTS)" \
    NETLISTS="$(FLAT_NETLIST_mlse_top) $(FLAT_NETLIST_mlse_tile)" LIB_FILES="$(call kit_libs,$(1)) $(MEMORY_LIBS)" \
    TOP_SPEF=$(FLAT_SPEF_mlse_top_$(1)) BLOCK_SPEF=$(2) SDC=$(TOP_SDC) CLOCK_TREE=$(FLAT_CLOCK_TREE) CORNER=$(1)

$(CHECKS)/setup_SS.txt: $(call flat_inputs,SS) flow/flat_timing.tcl
	$(call timed,flat_setup_SS,$(call flat_vars,SS,$(FLAT_SPEF_mlse_tile_SS)) CHECK=setup OUT=$@.new $(FLAT_RUN) flow/flat_timing.tcl)
	@mv $@.new $@
	@cat $@

$(CHECKS)/hold_FF.txt: $(call flat_inputs,FF) flow/flat_timing.tcl
	$(call timed,flat_hold_FF,$(call flat_vars,FF,$(FLAT_SPEF_mlse_tile_FF)) CHECK=hold OUT=$@.new $(FLAT_RUN) flow/flat_timing.tcl)
	@mv $@.new $@
	@cat $@

# LOOP REPORT
$(CHECKS)/loops.txt: $(call flat_inputs,SS) flow/loop_report.tcl
	$(call timed,loops,$(call flat_vars,SS,$(FLAT_SPEF_mlse_tile_SS)) LOOP_REGISTERS='$(LOOP_REGISTERS)' \
	    LOOP_ENGINE='\.u_acs\.metric.*$$' OUT=$@.new $(FLAT_RUN) flow/loop_report.tcl)
	@mv $@.new $@
	@cat $@

# The spoiled inputs are the tile's parasitics with four times every capacitance, and with one net
# in ten, which the check of the annotation must refuse.
$(CHECKS)/spoiled/mlse_tile_SS.spef: $(FLAT_SPEF_mlse_tile_SS) flow/spoil_spef.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/spoil_spef.py --capacitance 4 $< $@

$(CHECKS)/spoiled/mlse_tile_thin.spef: $(FLAT_SPEF_mlse_tile_SS) flow/spoil_spef.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/spoil_spef.py --keep-every 10 $< $@

$(CHECKS)/spoiled/annotation.txt: $(call flat_inputs,SS) flow/flat_timing.tcl $(CHECKS)/spoiled/mlse_tile_thin.spef
	@if $(call flat_vars,SS,$(CHECKS)/spoiled/mlse_tile_thin.spef) CHECK=setup OUT=$@.new \
	    $(FLAT_RUN) flow/flat_timing.tcl > $@.log 2>&1; then \
	    tail -5 $@.log; echo "flat timing passed a tile with nine nets in ten unannotated"; exit 1; fi
	@grep -m1 'loaded nets have no parasitics' $@.log | tee $@

$(CHECKS)/spoiled/setup_SS.txt: $(call flat_inputs,SS) flow/flat_timing.tcl $(CHECKS)/spoiled/mlse_tile_SS.spef
	@if $(call flat_vars,SS,$(CHECKS)/spoiled/mlse_tile_SS.spef) CHECK=setup OUT=$@.new \
	    $(FLAT_RUN) flow/flat_timing.tcl > $@.log 2>&1; then \
	    tail -5 $@.log; echo "flat timing passed a tile with four times its capacitance"; exit 1; fi
	@grep -m1 'setup misses' $@.log | tee $@

$(CHECKS)/spoiled/loops.txt: $(call flat_inputs,SS) flow/loop_report.tcl $(CHECKS)/spoiled/mlse_tile_SS.spef
	@if $(call flat_vars,SS,$(CHECKS)/spoiled/mlse_tile_SS.spef) LOOP_REGISTERS='$(LOOP_REGISTERS)' \
	    LOOP_ENGINE='\.u_acs\.metric.*$$' OUT=$@.new $(FLAT_RUN) flow/loop_report.tcl > $@.log 2>&1; then \
	    tail -5 $@.log; echo "loop report passed a tile with four times its capacitance"; exit 1; fi
	@cat $@.new
	@grep -m1 'failures in the loop report' $@.log | tee $@

# A false path from one copy's metric registers takes that copy's loops out of the timing, which
# must leave its row without a path.
$(CHECKS)/spoiled/loops_missing.txt: $(call flat_inputs,SS) flow/loop_report.tcl
	@mkdir -p $(@D)
	@echo 'set_false_path -from [get_cells {u_tile3/$(LOOP_REGISTERS)}]' > $(@D)/no_loop.sdc
	@if $(call flat_vars,SS,$(FLAT_SPEF_mlse_tile_SS)) EXTRA_SDC=$(@D)/no_loop.sdc \
	    LOOP_REGISTERS='$(LOOP_REGISTERS)' LOOP_ENGINE='\.u_acs\.metric.*$$' OUT=$@.new \
	    $(FLAT_RUN) flow/loop_report.tcl > $@.log 2>&1; then \
	    tail -5 $@.log; echo "loop report passed a placement without its loop"; exit 1; fi
	@grep -m1 'u_tile3 .*has no' $@.log | tee $@

# FOUR-STATE RESETS
# The top's RTL with the SRAM models, from an unknown start. The spoiled run leaves out the first
# core reset, so the core's handshake outputs stay unknown and must be reported.
FOUR_STATE := $(FLOW_BUILD)/checks/rtl
FOUR_STATE_FILES = $(sort $(TILE_RTL) $(TOP_RTL)) $(wildcard tb/models/*.sv) tests/four_state/reset_x_tb.sv
four_state = $(SIM_RUN) --top reset_x_tb $(FOUR_STATE_FILES)
$(FOUR_STATE)/%: THREADS := $(FLOW_THREADS)

$(FOUR_STATE)/four_state.txt: $(FOUR_STATE_FILES)
	@mkdir -p $(@D)
	$(call four_state) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -q 'four-state run passed' $@.log || { tail -20 $@.log; exit 1; }
	@grep '^phase\|passed' $@.log | tee $@

$(FOUR_STATE)/spoiled/four_state.txt: $(FOUR_STATE_FILES)
	@mkdir -p $(@D)
	@if $(call four_state) +skip_first_core_reset > $@.log 2>&1; then \
	    tail -20 $@.log; echo "four-state run passed without a core reset"; exit 1; fi
	@grep -m1 'unknown' $@.log | tee $@

# LAYOUT LIMITS
# The layout check with the SLVT share added. The spoiled copies swap a third of the cells to SLVT,
# take a fifth out of the tile and raise the top's upper row of tiles by 2 um.
layout_limits = $(call check_layout,$(1)) --slvt-max $(SLVT_MAX)

# $(call limits_rules,LEVEL,SPOILING)
define limits_rules
$(CHECKS)/$(1)/layout_limits.txt: $(CHECK_DEF_$(1)) flow/check_layout.py $(SETTINGS_$(1))
	@mkdir -p $$(@D)
	$$(call layout_limits,$(1)) $$< > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

$(CHECKS)/spoiled/$(1).def: $(CHECK_DEF_$(1)) flow/spoil_layout.py
	@mkdir -p $$(@D)
	$(FLOW_PYTHON) flow/spoil_layout.py $(2) $$< $$@

$(CHECKS)/spoiled/$(1)/layout_limits.txt: $(CHECKS)/spoiled/$(1).def flow/check_layout.py $(SETTINGS_$(1))
	@mkdir -p $$(@D)
	@if $$(call layout_limits,$(1)) $$< > $$@.new; then \
	    cat $$@.new; echo "layout check passed a spoiled DEF"; exit 1; fi
	@mv $$@.new $$@
	@grep FAIL $$@
endef
$(eval $(call limits_rules,mlse_tile,--slvt 0.34 --remove 0.2))
$(eval $(call limits_rules,mlse_top,--slvt 0.34 --raise-tiles 2))

$(CHECKS)/spoiled/mlse_top_turned.def: $(CHECK_DEF_mlse_top) flow/turn_memory.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/turn_memory.py --instance $(TURNED_MEMORY) $< $@

$(CHECKS)/spoiled/mlse_top_turned/layout_limits.txt: $(CHECKS)/spoiled/mlse_top_turned.def flow/check_layout.py $(TOP_SETTINGS)
	@mkdir -p $(@D)
	@if $(call layout_limits,mlse_top) $< > $@.new; then \
	    cat $@.new; echo "layout check passed a DEF with a turned memory"; exit 1; fi
	@mv $@.new $@
	@grep FAIL $@

# DROP BY LAYER
# The top's static drop, solved again with layers taken as ideal one after another from the bumps
# down, on the layout and instance powers of the top's sign-off run.
IR_SPLIT := $(FLOW_BUILD)/checks/ir_split
IR_TOP_RUN ?= $(SIGNOFF_BUILD)/$(TOP_LEVEL)
$(IR_SPLIT)/split.txt: $(IR_TOP_RUN)/layout/final.odb $(IR_TOP_RUN)/power/instances.tsv \
    $(SIGNOFF_BUILD)/$(TILE_LEVEL)/report.json $(TOP_CONF) flow/ir_split.py flow/ir_split.tcl
	BLOCK_LEFS="$(MEMORY_LEFS) $(TILE_ROUTED)/mlse_tile.lef" LIB_FILES= $(FLOW_PYTHON) flow/ir_split.py \
	    --config $(TOP_CONF) --powers $(IR_TOP_RUN)/power/instances.tsv \
	    --block mlse_tile=$(SIGNOFF_BUILD)/$(TILE_LEVEL)/report.json --odb $< \
	    --run "$(OPENROAD) -no_init -exit -threads 2" --out $(@D) --jobs 5

# TARGETS
.PHONY: flat-timing loop-report four-state layout-limits own-checks own-checks-fail ir-split
flat-timing: $(CHECKS)/setup_SS.txt $(CHECKS)/hold_FF.txt
loop-report: $(CHECKS)/loops.txt
ir-split: $(IR_SPLIT)/split.txt
four-state: $(FOUR_STATE)/four_state.txt
layout-limits: $(CHECKS)/mlse_tile/layout_limits.txt $(CHECKS)/mlse_top/layout_limits.txt
own-checks: flat-timing loop-report four-state layout-limits crosstalk

own-checks-fail: $(CHECKS)/spoiled/setup_SS.txt $(CHECKS)/spoiled/annotation.txt $(CHECKS)/spoiled/loops.txt $(CHECKS)/spoiled/loops_missing.txt $(FOUR_STATE)/spoiled/four_state.txt \
    $(CHECKS)/spoiled/mlse_tile/layout_limits.txt $(CHECKS)/spoiled/mlse_top/layout_limits.txt \
    $(CHECKS)/spoiled/mlse_top_turned/layout_limits.txt crosstalk-fail
	@grep -q 'FAIL  slvt_share' $(CHECKS)/spoiled/mlse_tile/layout_limits.txt
	@grep -q 'FAIL  utilization' $(CHECKS)/spoiled/mlse_tile/layout_limits.txt
	@grep -q 'FAIL  slvt_share' $(CHECKS)/spoiled/mlse_top/layout_limits.txt
	@grep -q 'FAIL  tile_array' $(CHECKS)/spoiled/mlse_top/layout_limits.txt
	@grep -q 'FAIL  memory_orientation: .*$(TURNED_MEMORY) (.*) pins face' $(CHECKS)/spoiled/mlse_top_turned/layout_limits.txt
	@echo "every spoiled input failed its check"

# LONG NETS OVER THE TILES
# The top's nets with the longest routed length over the tiles, with layers, driver, fanout, the
# worst slew at their loads and their setup slack at SS, on the flow's extraction. Read with the
# sign-off run's SS parasitics, which name nets by index, the same session gave load slews of
# 0 to 190 ps on like nets, so the flow's own file is used.
LONG_NETS := $(FLOW_BUILD)/checks/long_nets
$(LONG_NETS)/%: THREADS := $(FLOW_THREADS)
$(LONG_NETS)/long_nets_SS.txt: $(TOP)/final.odb $(TOP)/final.spef $(TILE_ROUTED)/mlse_tile_SS.lib \
    $(TILE_ROUTED)/mlse_tile.lef $(TOP_SDCS) flow/long_nets.tcl
	@mkdir -p $(@D)
	$(call timed,long_nets,$(TOP_BACKEND_VARS) IN=$(TOP)/final.odb SPEF=$(TOP)/final.spef \
	    SDC=$(TOP_SDC) BLOCK=mlse_tile COUNT=30 OUT=$@.new \
	    LIB_FILES="$(call kit_libs,SS) $(MEMORY_LIBS) $(TILE_ROUTED)/mlse_tile_SS.lib" $(PNR_RUN) flow/long_nets.tcl)
	@mv $@.new $@

# Parasitics thinned to one net in ten must stop the listing.
$(LONG_NETS)/spoiled/mlse_top_thin.spef: $(TOP)/final.spef flow/spoil_spef.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/spoil_spef.py --keep-every 10 $< $@

$(LONG_NETS)/spoiled/annotation.txt: $(TOP)/final.odb $(LONG_NETS)/spoiled/mlse_top_thin.spef flow/long_nets.tcl
	@if $(TOP_BACKEND_VARS) IN=$(TOP)/final.odb SPEF=$(LONG_NETS)/spoiled/mlse_top_thin.spef SDC=$(TOP_SDC) \
	    BLOCK=mlse_tile COUNT=30 OUT=$(@D)/long_nets.txt \
	    LIB_FILES="$(call kit_libs,SS) $(MEMORY_LIBS) $(TILE_ROUTED)/mlse_tile_SS.lib" $(PNR_RUN) flow/long_nets.tcl > $@.log 2>&1; then \
	    tail -3 $@.log; echo "the long-net listing passed parasitics with nine nets in ten missing"; exit 1; fi
	@grep -m1 'has no parasitics' $@.log | tee $@

.PHONY: long-nets long-nets-fail
long-nets: $(LONG_NETS)/long_nets_SS.txt
long-nets-fail: $(LONG_NETS)/spoiled/annotation.txt

# CROSSTALK
# Setup at SS and hold at FF in func and shift, at the tile, the top and flat. Each case is timed by
# the tables alone and then with the router's crosstalk terms, on the flow's own extraction, which
# keeps the coupling capacitances, and once more in a session of its own under the classic bound,
# where every coupling counts as ground capacitance twice on late edges and not at all on early
# ones. The flat design has no layout, so with the router's terms it takes each level's delays
# from that level's run and times only the stages at the tiles' pins itself. No hold check may lose
# more than CLOCK_SHIFT_MAX (ps, half the constraints' hold uncertainty) to the classic bound on the
# clock nets alone. CROSSTALK can point elsewhere, to check another build's layouts.
CROSSTALK ?= $(FLOW_BUILD)/checks/crosstalk
CLOCK_SHIFT_MAX ?= 4
CROSSTALK_MODES := func shift
CROSSTALK_CORNERS := SS FF
CROSSTALK_TILE_SPEF ?= $(TILE)/final.spef
CROSSTALK_TOP_SPEF ?= $(TOP)/final.spef
CROSSTALK_SCRIPTS := flow/crosstalk.tcl flow/spef_coupling.py $(COUPLING_HOOK)
$(CROSSTALK)/%: THREADS := $(FLOW_THREADS)

# $(call crosstalk_LEVEL,MODE,CORNER,SPEF): the design of one session; flat takes the top's SPEF and the tile's
crosstalk_tile = LEVEL=tile DESIGN=mlse_tile IN=$(TILE)/final.odb SPEF=$(3) SDC=$(TILE_SDC) \
    BLOCK_LEFS= LIB_FILES="$(call kit_libs,$(2))"
crosstalk_top = LEVEL=top DESIGN=mlse_top IN=$(TOP)/final.odb SPEF=$(3) SDC=$(TOP_SDC) \
    BLOCK_LEFS="$(MEMORY_LEFS) $(TILE_ROUTED)/mlse_tile.lef" \
    LIB_FILES="$(call kit_libs,$(2)) $(MEMORY_LIBS) $(TILE_ROUTED)/mlse_tile_$(2).lib"
crosstalk_flat = LEVEL=flat DESIGN=mlse_top BLOCK=mlse_tile PLACEMENTS="$(FLAT_PLACEMENTS)" \
    NETLISTS="$(TOP)/final.v $(TILE)/final.v" LIB_FILES="$(call kit_libs,$(2)) $(MEMORY_LIBS)" \
    TOP_SPEF=$(firstword $(3)) BLOCK_SPEF=$(lastword $(3)) SDC=$(TOP_SDC) CLOCK_TREE=1
crosstalk_design_tile = $(TILE)/final.odb $(TILE_SDCS)
crosstalk_design_top = $(TOP)/final.odb $(TILE_ROUTED)/mlse_tile.lef $(TILE_ROUTED)/mlse_tile_$(2).lib $(TOP_SDCS)
crosstalk_design_flat = $(TOP)/final.v $(TILE)/final.v $(FLAT_SOURCES)

crosstalk_spef_tile = $(CROSSTALK_TILE_SPEF)
crosstalk_spef_top = $(CROSSTALK_TOP_SPEF)
crosstalk_spef_flat = $(CROSSTALK_TOP_SPEF) $(CROSSTALK_TILE_SPEF)

# The flat run with the router's terms reads each level's delays, clock nets and margins.
crosstalk_levels = BLOCK_SDF=$(CROSSTALK)/flat/tile_$(1)_$(2).sdf.gz TOP_SDF=$(CROSSTALK)/flat/top_$(1)_$(2).sdf.gz \
    BLOCK_CLOCK_SPEF=$(CROSSTALK)/tile_$(1)_$(2).clock.spef TOP_CLOCK_SPEF=$(CROSSTALK)/top_$(1)_$(2).clock.spef \
    BLOCK_MARGINS=$(CROSSTALK)/tile_$(1)_$(2).margins TOP_MARGINS=$(CROSSTALK)/top_$(1)_$(2).margins
crosstalk_level_inputs = $(CROSSTALK)/flat/tile_$(1)_$(2).sdf.gz $(CROSSTALK)/flat/top_$(1)_$(2).sdf.gz \
    $(CROSSTALK)/tile_$(1)_$(2).txt $(CROSSTALK)/top_$(1)_$(2).txt

# $(call crosstalk_session,LEVEL,MODE,CORNER,SPEF,STEM) and $(call classic_session,...): one session's command
crosstalk_check = MODE=$(1) CORNER=$(2) CHECK=$(if $(filter SS,$(2)),setup,hold)
crosstalk_session = $(call crosstalk_$(1),$(2),$(3),$(4)) $(if $(filter flat,$(1)),$(call crosstalk_levels,$(2),$(3))) \
    $(call crosstalk_check,$(2),$(3)) BOUND=router COUPLING_HOOK=$(COUPLING_HOOK) FLOW_PYTHON=$(FLOW_PYTHON) \
    OUT=$(5).txt.new NETS=$(5).nets.tsv SINKS=$(5).sinks.tsv CLOCK_NETS=$(5).clock_nets CLOCK_SPEF=$(5).clock.spef \
    SDF_OUT=$(5).sdf.gz MARGINS=$(5).margins $(if $(filter FF,$(3)),CHECKS=$(5).checks.tsv) $(PNR_RUN) flow/crosstalk.tcl
classic_session = $(call crosstalk_$(1),$(2),$(3),$(4)) $(call crosstalk_check,$(2),$(3)) BOUND=classic \
    OUT=$(5).txt.new $(PNR_RUN) flow/crosstalk.tcl

# $(call crosstalk_rules,LEVEL,MODE,CORNER)
define crosstalk_rules
$(CROSSTALK)/$(1)_$(2)_$(3).txt: $(call crosstalk_design_$(1),$(2),$(3)) $(crosstalk_spef_$(1)) \
    $(if $(filter flat,$(1)),$(call crosstalk_level_inputs,$(2),$(3))) $(CROSSTALK_SCRIPTS)
	$$(call timed,$(1)_$(2)_$(3),$$(call crosstalk_session,$(1),$(2),$(3),$(crosstalk_spef_$(1)),$(CROSSTALK)/$(1)_$(2)_$(3)))
	@mv $$@.new $$@
	@cat $$@

$(CROSSTALK)/$(1)_$(2)_$(3).nets.tsv $(CROSSTALK)/$(1)_$(2)_$(3).sinks.tsv $(CROSSTALK)/$(1)_$(2)_$(3).checks.tsv: \
    $(CROSSTALK)/$(1)_$(2)_$(3).txt ;

$(CROSSTALK)/classic/$(1)_$(2)_$(3).txt: $(call crosstalk_design_$(1),$(2),$(3)) $(crosstalk_spef_$(1)) flow/crosstalk.tcl
	@mkdir -p $$(@D)
	$$(call timed,$(1)_$(2)_$(3),$$(call classic_session,$(1),$(2),$(3),$(crosstalk_spef_$(1)),$(CROSSTALK)/classic/$(1)_$(2)_$(3)))
	@mv $$@.new $$@
	@cat $$@
endef
$(foreach level,tile top flat,$(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),\
    $(eval $(call crosstalk_rules,$(level),$(mode),$(corner))))))

# Each level's delays for the flat design, without the stages at the tiles' pins.
$(CROSSTALK)/flat/tile_%.sdf.gz: $(CROSSTALK)/tile_%.txt flow/crosstalk_sdf.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/crosstalk_sdf.py --ports $(CROSSTALK)/tile_$*.sdf.gz $@

$(CROSSTALK)/flat/top_%.sdf.gz: $(CROSSTALK)/top_%.txt flow/crosstalk_sdf.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/crosstalk_sdf.py --block mlse_tile $(CROSSTALK)/top_$*.sdf.gz $@

# NETS BY COUPLING AND DELAY CHANGE
crosstalk_tables = $(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),$(CROSSTALK)/$(1)_$(mode)_$(corner).nets.tsv))
CROSSTALK_LISTS := flow/crosstalk_nets.py flow/spef_coupling.py

$(CROSSTALK)/nets_tile.txt: $(call crosstalk_tables,tile) $(CROSSTALK_TILE_SPEF) $(CROSSTALK_LISTS)
	$(FLOW_PYTHON) flow/crosstalk_nets.py lists --spef $(CROSSTALK_TILE_SPEF) --out $@ $(call crosstalk_tables,tile)

$(CROSSTALK)/nets_top.txt: $(call crosstalk_tables,top) $(CROSSTALK_TOP_SPEF) $(CROSSTALK_LISTS)
	$(FLOW_PYTHON) flow/crosstalk_nets.py lists --spef $(CROSSTALK_TOP_SPEF) --out $@ $(call crosstalk_tables,top)

$(CROSSTALK)/nets_flat.txt: $(call crosstalk_tables,flat) $(CROSSTALK)/tile_func_SS.nets.tsv $(CROSSTALK)/top_func_SS.nets.tsv \
    $(CROSSTALK_TILE_SPEF) $(CROSSTALK_TOP_SPEF) $(CROSSTALK_LISTS)
	$(FLOW_PYTHON) flow/crosstalk_nets.py lists --spef $(CROSSTALK_TOP_SPEF) --spef 'u_tile*=$(CROSSTALK_TILE_SPEF)' \
	    --lengths $(CROSSTALK)/top_func_SS.nets.tsv --lengths 'u_tile*=$(CROSSTALK)/tile_func_SS.nets.tsv' \
	    --out $@ $(call crosstalk_tables,flat)

# VERDICT
# Every slack must be positive with the router's terms and under the classic bound, and no clock
# sink may move by more than CLOCK_SHIFT_MAX (ps) with the couplings of every clock net doubled
# (late) or dropped (early).
CROSSTALK_CASES := $(foreach level,tile top flat,$(foreach mode,$(CROSSTALK_MODES),$(foreach corner,$(CROSSTALK_CORNERS),\
    $(level)_$(mode)_$(corner))))

# The hold runs' losses by check are sorted into classes, at the top by the band of each register.
# $(call crosstalk_verdict,OUT,STEMS,CLASSIC_STEMS)
crosstalk_verdict = $(FLOW_PYTHON) flow/crosstalk_nets.py check --clock-shift-max $(CLOCK_SHIFT_MAX) --out $(1) \
    --results $(addsuffix .txt,$(2)) --sinks $(addsuffix .sinks.tsv,$(2)) $(if $(3),--classic $(addsuffix .txt,$(3))) \
    $(if $(filter %_FF,$(2)),--checks $(addsuffix .checks.tsv,$(filter %_FF,$(2)))) \
    --top-def $(TOP)/final.def --block-lef $(TILE_ROUTED)/mlse_tile.lef

$(CROSSTALK)/verdict.txt: $(foreach case,$(CROSSTALK_CASES),$(CROSSTALK)/$(case).txt $(CROSSTALK)/$(case).sinks.tsv \
    $(CROSSTALK)/classic/$(case).txt) $(TOP)/final.def $(TILE_ROUTED)/mlse_tile.lef flow/crosstalk_nets.py
	$(call crosstalk_verdict,$@.new,$(addprefix $(CROSSTALK)/,$(CROSSTALK_CASES)),$(addprefix $(CROSSTALK)/classic/,$(CROSSTALK_CASES))) \
	    --pending signoff/pending
	@mv $@.new $@

# SPOILED COUPLING
# The tile's extraction with every coupling four times as large must fail with the router's terms
# and under the classic bound. The top's with nine nets in ten taken out must stop both sessions,
# and the top's with its clock nets' couplings eight times as large must fail the clock nets' bound on hold.
CROSSTALK_SPOILED := $(CROSSTALK)/spoiled

$(CROSSTALK_SPOILED)/coupling/mlse_tile.spef: $(CROSSTALK_TILE_SPEF) flow/spoil_spef.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/spoil_spef.py --coupling 4 $< $@

$(CROSSTALK_SPOILED)/thin/mlse_top.spef: $(CROSSTALK_TOP_SPEF) flow/spoil_spef.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/spoil_spef.py --keep-every 10 $< $@

$(CROSSTALK_SPOILED)/clock/mlse_top.spef: $(CROSSTALK_TOP_SPEF) $(CROSSTALK)/top_func_FF.txt flow/spef_coupling.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/spef_coupling.py --factor 8 --nets $(CROSSTALK)/top_func_FF.clock_nets --others $< $@

$(CROSSTALK_SPOILED)/coupling.txt: $(call crosstalk_design_tile) $(CROSSTALK_SPOILED)/coupling/mlse_tile.spef \
    $(CROSSTALK_SCRIPTS) flow/crosstalk_nets.py
	$(call crosstalk_session,tile,func,SS,$(@D)/coupling/mlse_tile.spef,$(@D)/coupling/tile_func_SS) \
	    > $(@D)/coupling/tile_func_SS.log 2>&1 || { tail -5 $(@D)/coupling/tile_func_SS.log; exit 1; }
	$(call classic_session,tile,func,SS,$(@D)/coupling/mlse_tile.spef,$(@D)/coupling/classic_tile_func_SS) \
	    > $(@D)/coupling/classic_tile_func_SS.log 2>&1 || { tail -5 $(@D)/coupling/classic_tile_func_SS.log; exit 1; }
	@mv $(@D)/coupling/tile_func_SS.txt.new $(@D)/coupling/tile_func_SS.txt
	@mv $(@D)/coupling/classic_tile_func_SS.txt.new $(@D)/coupling/classic_tile_func_SS.txt
	@if $(call crosstalk_verdict,$(@D)/coupling/verdict.txt,$(@D)/coupling/tile_func_SS,$(@D)/coupling/classic_tile_func_SS) \
	    > /dev/null; then cat $(@D)/coupling/verdict.txt; echo "the crosstalk check passed a tile with four times its coupling"; exit 1; fi
	@grep -q "router's terms misses" $(@D)/coupling/verdict.txt || { cat $(@D)/coupling/verdict.txt; \
	    echo "the router's terms passed a tile with four times its coupling"; exit 1; }
	@grep -q "classic bound misses" $(@D)/coupling/verdict.txt || { cat $(@D)/coupling/verdict.txt; \
	    echo "the classic bound passed a tile with four times its coupling"; exit 1; }
	@grep FAIL $(@D)/coupling/verdict.txt | tee $@

$(CROSSTALK_SPOILED)/annotation.txt: $(call crosstalk_design_top,func,SS) $(CROSSTALK_SPOILED)/thin/mlse_top.spef \
    $(CROSSTALK_SCRIPTS)
	@if $(call crosstalk_session,top,func,SS,$(@D)/thin/mlse_top.spef,$(@D)/thin/top_func_SS) \
	    > $(@D)/thin/top_func_SS.log 2>&1; then \
	    tail -5 $(@D)/thin/top_func_SS.log; echo "the crosstalk run passed a top with nine nets in ten unannotated"; exit 1; fi
	@if $(call classic_session,top,func,SS,$(@D)/thin/mlse_top.spef,$(@D)/thin/classic_top_func_SS) \
	    > $(@D)/thin/classic_top_func_SS.log 2>&1; then \
	    tail -5 $(@D)/thin/classic_top_func_SS.log; echo "the classic bound passed a top with nine nets in ten unannotated"; exit 1; fi
	@grep -h -m1 'loaded nets have no parasitics' $(@D)/thin/top_func_SS.log $(@D)/thin/classic_top_func_SS.log | tee $@

$(CROSSTALK_SPOILED)/clock_shift.txt: $(call crosstalk_design_top,func,FF) $(CROSSTALK_SPOILED)/clock/mlse_top.spef \
    $(CROSSTALK_SCRIPTS) flow/crosstalk_nets.py
	$(call crosstalk_session,top,func,FF,$(@D)/clock/mlse_top.spef,$(@D)/clock/top_func_FF) \
	    > $(@D)/clock/top_func_FF.log 2>&1 || { tail -5 $(@D)/clock/top_func_FF.log; exit 1; }
	@mv $(@D)/clock/top_func_FF.txt.new $(@D)/clock/top_func_FF.txt
	@if $(call crosstalk_verdict,$(@D)/clock/verdict.txt,$(@D)/clock/top_func_FF) > /dev/null; then \
	    cat $(@D)/clock/verdict.txt; echo "the crosstalk check passed a top with eight times its clock nets' coupling"; exit 1; fi
	@grep -q "FAIL.*clock nets' couplings take" $(@D)/clock/verdict.txt || { cat $(@D)/clock/verdict.txt; \
	    echo "the clock nets' bound passed a top with eight times its clock nets' coupling"; exit 1; }
	@grep "FAIL.*clock nets' couplings take" $(@D)/clock/verdict.txt | tee $@

# The top's loss by check with one row cut to its endpoint must stop the verdict.
$(CROSSTALK_SPOILED)/classes.txt: $(CROSSTALK)/top_func_FF.txt $(CROSSTALK)/top_func_FF.checks.tsv \
    $(TOP)/final.def $(TILE_ROUTED)/mlse_tile.lef flow/crosstalk_nets.py
	@mkdir -p $(@D)/classes
	cp $(CROSSTALK)/top_func_FF.txt $(CROSSTALK)/top_func_FF.sinks.tsv $(@D)/classes/
	awk -F '\t' 'NR == 3 { print $$1; next } { print }' $(CROSSTALK)/top_func_FF.checks.tsv > $(@D)/classes/top_func_FF.checks.tsv
	@if $(call crosstalk_verdict,$(@D)/classes/verdict.txt,$(@D)/classes/top_func_FF) > $(@D)/classes/verdict.log 2>&1; then \
	    cat $(@D)/classes/verdict.log; echo "the verdict passed a table of loss by check with a row cut short"; exit 1; fi
	@grep 'row not understood' $(@D)/classes/verdict.log | tee $@

.PHONY: crosstalk crosstalk-fail
crosstalk: $(CROSSTALK)/nets_tile.txt $(CROSSTALK)/nets_top.txt $(CROSSTALK)/nets_flat.txt $(CROSSTALK)/verdict.txt
crosstalk-fail: $(CROSSTALK_SPOILED)/coupling.txt $(CROSSTALK_SPOILED)/annotation.txt $(CROSSTALK_SPOILED)/clock_shift.txt \
    $(CROSSTALK_SPOILED)/classes.txt

# NON-DEFAULT RULE SPACING
# The routed wires of every net with a non-default rule, measured against the spacing that the
# DEF's own NONDEFAULTRULES section gives, on each layer where that exceeds the LEF's. The
# sign-off DRC holds these nets to the LEF's spacing only.
NDR_SPACING := $(FLOW_BUILD)/checks/ndr_spacing
NDR_TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
NDR_LEFS_mlse_tile = $(KIT_CELL_LEFS)
NDR_LEFS_mlse_top = $(KIT_CELL_LEFS) $(MEMORY_LEFS) $(TILE_ROUTED)/mlse_tile.lef
NDR_DEF_mlse_tile = $(TILE)/final.def
NDR_DEF_mlse_top = $(TOP)/final.def
ndr_spacing = $(FLOW_PYTHON) flow/ndr_spacing.py --tech $(NDR_TECH_LEF) $(addprefix --lef ,$(NDR_LEFS_$(1)))

# The spoiled copies ask 192 nm on M4 and M5 of the level's clock rule, twice what the router was
# given, and move the rule's M5 to a layer that the LEF does not have.
# $(call ndr_rules,LEVEL,RULE)
define ndr_rules
$(NDR_SPACING)/$(1).txt: $(NDR_DEF_$(1)) $(NDR_LEFS_$(1)) flow/ndr_spacing.py
	@mkdir -p $$(@D)
	$$(call ndr_spacing,$(1)) $$< > $$@.new || { cat $$@.new; exit 1; }
	@mv $$@.new $$@
	@cat $$@

$(NDR_SPACING)/spoiled/$(1)_wide.def: $(NDR_DEF_$(1))
	@mkdir -p $$(@D)
	sed '/^ *- $(2)/,/^ *;/s/\(LAYER M[45] WIDTH [0-9]*\) SPACING [0-9]*/\1 SPACING 192/' $$< > $$@
	@grep -q 'M5 WIDTH [0-9]* SPACING 192' $$@

$(NDR_SPACING)/spoiled/$(1)_layer.def: $(NDR_DEF_$(1))
	@mkdir -p $$(@D)
	sed '/^ *- $(2)/,/^ *;/s/LAYER M5 /LAYER M10 /' $$< > $$@
	@grep -q 'LAYER M10 ' $$@

.INTERMEDIATE: $(NDR_SPACING)/spoiled/$(1)_wide.def $(NDR_SPACING)/spoiled/$(1)_layer.def
$(NDR_SPACING)/spoiled/$(1)_%.txt: $(NDR_SPACING)/spoiled/$(1)_%.def $(NDR_LEFS_$(1)) flow/ndr_spacing.py
	@if $$(call ndr_spacing,$(1)) $$< > $$@.new; then \
	    cat $$@.new; echo "ndr spacing passed $$<"; exit 1; fi
	@mv $$@.new $$@
	@grep 'under the need\|FAIL' $$@
endef
$(eval $(call ndr_rules,mlse_tile,clock_spaced))
$(eval $(call ndr_rules,mlse_top,clock_spaced))

.PHONY: ndr-spacing ndr-spacing-fail
ndr-spacing: $(NDR_SPACING)/mlse_tile.txt $(NDR_SPACING)/mlse_top.txt

NDR_SPOILED := $(foreach level,mlse_tile mlse_top,$(foreach case,wide layer,$(NDR_SPACING)/spoiled/$(level)_$(case).txt))
ndr-spacing-fail: $(NDR_SPOILED)
	@grep -q 'places under a rule' $(NDR_SPACING)/spoiled/mlse_tile_wide.txt
	@grep -q 'places under a rule' $(NDR_SPACING)/spoiled/mlse_top_wide.txt
	@grep -q 'M10, which is not a routing layer' $(NDR_SPACING)/spoiled/mlse_tile_layer.txt
	@grep -q 'M10, which is not a routing layer' $(NDR_SPACING)/spoiled/mlse_top_layer.txt
	@echo "every spoiled DEF failed the ndr spacing check"

# CLOCK TREE REPORT
# Arrivals of both clocks at the top's registers, tiles and memories, and the tree's wires by
# layer and rule, one corner a session on the flow's extraction. CLOCK_TREE can point elsewhere,
# to report on another build's layouts without writing into that build.
CLOCK_TREE ?= $(FLOW_BUILD)/checks/clock_tree
$(CLOCK_TREE)/%: THREADS := $(FLOW_THREADS)
$(CLOCK_TREE)/clock_tree_%.txt: $(TOP)/final.odb $(TOP)/final.spef $(TILE_ROUTED)/mlse_tile_%.lib \
    $(TILE_ROUTED)/mlse_tile.lef $(TOP_SDCS) flow/clock_tree_report.tcl
	@mkdir -p $(@D)
	$(call timed,clock_tree_$*,$(TOP_BACKEND_VARS) IN=$(TOP)/final.odb SPEF=$(TOP)/final.spef BLOCK=mlse_tile \
	    CORNER=$* OUT=$@.new LIB_FILES="$(call kit_libs,$*) $(MEMORY_LIBS) $(TILE_ROUTED)/mlse_tile_$*.lib" \
	    $(PNR_RUN) flow/clock_tree_report.tcl)
	@mv $@.new $@
	@cat $@

.PHONY: clock-report
clock-report: $(CLOCK_TREE)/clock_tree_SS.txt $(CLOCK_TREE)/clock_tree_FF.txt

# SYMBOL INPUT WINDOW
# The parts of each symbol input path (launch and capture clocks, port buffer, hold buffers, the
# input hold pad, wires), setup at SS and hold at FF, on the flow's extraction: plain, with the
# router's crosstalk terms, and under the classic bound. INPUT_WINDOW can point elsewhere, and
# INPUT_WINDOW_TOP and INPUT_WINDOW_TILE at another build's layouts, which are only read.
INPUT_WINDOW ?= $(FLOW_BUILD)/checks/input_window
INPUT_WINDOW_TOP ?= $(TOP)
INPUT_WINDOW_TILE ?= $(TILE_ROUTED)
INPUT_WINDOW_SDC ?= $(TOP_SDC)
INPUT_WINDOW_CASES := $(foreach corner,SS FF,$(foreach bound,plain router classic,$(corner)_$(bound)))
$(INPUT_WINDOW)/%: THREADS := $(FLOW_THREADS)

# $(call input_window,CORNER,BOUND,SDC,OUT)
input_window = DESIGN=mlse_top IN=$(INPUT_WINDOW_TOP)/final.odb SPEF=$(INPUT_WINDOW_TOP)/final.spef SDC=$(3) \
    BLOCK_LEFS="$(MEMORY_LEFS) $(INPUT_WINDOW_TILE)/mlse_tile.lef" \
    LIB_FILES="$(call kit_libs,$(1)) $(MEMORY_LIBS) $(INPUT_WINDOW_TILE)/mlse_tile_$(1).lib" \
    CORNER=$(1) BOUND=$(2) COUPLING_HOOK=$(COUPLING_HOOK) OUT=$(4) $(PNR_RUN) flow/input_window.tcl

$(INPUT_WINDOW)/window_%.txt: $(INPUT_WINDOW_TOP)/final.odb $(INPUT_WINDOW_TOP)/final.spef $(TOP_SDCS) \
    flow/input_window.tcl $(COUPLING_HOOK)
	@mkdir -p $(@D)
	$(call timed,window_$*,$(call input_window,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(INPUT_WINDOW_SDC),$@.new))
	@mv $@.new $@
	@cat $@

# Constraints without the symbol inputs' budgets leave those paths unconstrained, and the report
# must stop on them.
$(INPUT_WINDOW)/spoiled/window.txt: $(INPUT_WINDOW_TOP)/final.odb $(INPUT_WINDOW_TOP)/final.spef $(TOP_SDCS) flow/input_window.tcl
	@mkdir -p $(@D)
	@{ grep '^set grade_period' $(INPUT_WINDOW_SDC) || true; sed '/input  *{sym_valid sym_data\*}/d' constraints/mlse_top.sdc; } \
	    > $(@D)/constraints.sdc
	@if grep -q 'sym_valid' $(@D)/constraints.sdc; then echo "the symbol inputs' budgets are still in the constraints"; exit 1; fi
	@if $(call input_window,SS,plain,$(@D)/constraints.sdc,$(@D)/window.out) > $@.log 2>&1; then \
	    tail -5 $@.log; echo "the input window report passed constraints without the symbol inputs' budgets"; exit 1; fi
	@grep -m1 'paths from' $@.log | tee $@

.PHONY: input-window input-window-fail
input-window: $(foreach case,$(INPUT_WINDOW_CASES),$(INPUT_WINDOW)/window_$(case).txt)
input-window-fail: $(INPUT_WINDOW)/spoiled/window.txt
