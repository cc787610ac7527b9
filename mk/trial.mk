# SPEED GRADE TRIAL
# The loop at each threshold: the add-compare-select unit synthesized with one threshold at a time
# and its loop timed on the netlist alone (no wires) against the grade's clock, with the setup
# uncertainty and the late derate of the level's constraints.
TRIAL_VT := $(FLOW_BUILD)/trial/thresholds
LOOP_RTL := rtl/common/mlse_adder.sv rtl/tile/mlse_modulo_less.sv rtl/tile/mlse_acs.sv
$(TRIAL_VT)/%: THREADS := $(FLOW_THREADS)
$(TRIAL_VT)/%/synth.v: SYNTH_VTS = $*

$(TRIAL_VT)/loop.sdc:
	@mkdir -p $(@D)
	@{ echo 'create_clock -name clk -period $(CLK_PERIOD_PS) [get_ports clk]'; \
	   echo 'set_clock_uncertainty -setup 30 [get_clocks clk]'; \
	   echo 'set_timing_derate -late 1.05 -cell_delay'; } > $@

$(TRIAL_VT)/loop.f: FORCE
	$(call file_list,$(LOOP_RTL))

$(TRIAL_VT)/%/synth.v: $(TRIAL_VT)/loop.f $(LOOP_RTL) $(TRIAL_VT)/loop.sdc $(SYNTH_SCRIPT)
	$(call timed,synth_$*,$(call synthesize,mlse_acs,$(TRIAL_VT)/loop.f,$(TRIAL_VT)/loop.sdc,$@,))

$(TRIAL_VT)/%/loop.txt: $(TRIAL_VT)/%/synth.v flow/loop_delay.tcl
	$(call timed,loop_$*,NETLIST=$< SDC=$(TRIAL_VT)/loop.sdc BLOCK_LEFS= LIB_FILES="$(call kit_libs,SS)" VTS=$* \
	    OUT=$@.new $(PNR_RUN) flow/loop_delay.tcl)
	@mv $@.new $@

.PHONY: loop-thresholds
loop-thresholds: $(foreach vt,RVT LVT SLVT,$(TRIAL_VT)/$(vt)/loop.txt)
	@for vt in RVT LVT SLVT; do echo "== $$vt"; cat $(TRIAL_VT)/$$vt/loop.txt; done
.PRECIOUS: $(TRIAL_VT)/%/synth.v

# CELLS BY THRESHOLD
# Cells and their area by threshold and kind on each routed level. The 900 MHz tile keeps release
# 1.3's core, which leaves it 127 um2 of cell area over release 1.3's 4,475.4 um2.
TILE_AREA_BUDGET_900 := 4602.4
threshold_cells = $(FLOW_PYTHON) flow/threshold_cells.py $(addprefix --lef ,$(GROWTH_LEFS_$(1)))

$(FLOW_BUILD)/%/units/thresholds.txt: $(FLOW_BUILD)/%/final.def flow/threshold_cells.py flow/check_layout.py
	@mkdir -p $(@D)
	$(call threshold_cells,$*) $(if $(filter mlse_tile,$*),$(if $(TILE_AREA_BUDGET$(GRADE_SUFFIX)),--area-budget $(TILE_AREA_BUDGET$(GRADE_SUFFIX)))) \
	    $< > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# A DEF cut short must stop the count.
$(FLOW_BUILD)/%/units/spoiled/thresholds.txt: $(FLOW_BUILD)/%/final.def flow/threshold_cells.py flow/check_layout.py
	@mkdir -p $(@D)
	sed '/^COMPONENTS/,$$d' $< > $(@D)/final.def
	@if $(call threshold_cells,$*) $(@D)/final.def > $@.log 2>&1; then \
	    cat $@.log; echo "the threshold count passed a DEF without components"; exit 1; fi
	@grep -m1 FAIL $@.log | tee $@

.PHONY: threshold-cells threshold-cells-fail
threshold-cells: $(TILE)/units/thresholds.txt $(TOP)/units/thresholds.txt
threshold-cells-fail: $(TILE)/units/spoiled/thresholds.txt
