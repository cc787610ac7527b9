# COST OF THE REGISTER PORT'S DELAY CHAIN
# The routed top timed with the chain at reg_clk's root and with it bypassed, in func and shift at
# SS and FF, with the power of the top's sign-off run. One extraction serves both corners.
SHIFT_CHAIN := $(FLOW_BUILD)/checks/shift_chain
SHIFT_CHAIN_POWER ?= $(SIGNOFF_BUILD)/$(TOP_LEVEL)/power/instances.tsv
SHIFT_CHAIN_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,$(SHIFT_CHAIN)/$(mode)_$(corner).tsv))
$(SHIFT_CHAIN)/%: THREADS := $(FLOW_THREADS)

# $(call shift_chain_vars,LAYOUT,SPEF,CORNER,MODE,OUT)
shift_chain_vars = $(TOP_BACKEND_VARS) IN=$(1) SPEF=$(2) \
    LIB_FILES="$(call kit_libs,$(3)) $(MEMORY_LIBS) $(TILE_ROUTED)/mlse_tile_$(3).lib" CORNER=$(3) MODE=$(4) \
    OUT=$(5) CELLS=$(basename $(5)).cells.tsv

# $(call shift_chain_rule,MODE,CORNER)
define shift_chain_rule
$(SHIFT_CHAIN)/$(1)_$(2).tsv $(SHIFT_CHAIN)/$(1)_$(2).cells.tsv &: $(TOP)/final.odb $(TOP)/final.spef \
    $(TILE_ROUTED)/mlse_tile_$(2).lib $(TILE_ROUTED)/mlse_tile.lef $(TOP_SDCS) flow/shift_chain.tcl
	@mkdir -p $(SHIFT_CHAIN)/new
	$$(call timed,$(1)_$(2),$$(call shift_chain_vars,$(TOP)/final.odb,$(TOP)/final.spef,$(2),$(1),$(SHIFT_CHAIN)/new/$(1)_$(2).tsv) \
	    $$(PNR_RUN) flow/shift_chain.tcl)
	@mv $(SHIFT_CHAIN)/new/$(1)_$(2).tsv $(SHIFT_CHAIN)/new/$(1)_$(2).cells.tsv $(SHIFT_CHAIN)/
endef
$(foreach mode,func shift,$(foreach corner,SS FF,$(eval $(call shift_chain_rule,$(mode),$(corner)))))

# The table is rewritten when another power table is named, not only when one is newer.
$(SHIFT_CHAIN)/power.sum: $(SHIFT_CHAIN_POWER) FORCE
	$(call input_sum,$(SHIFT_CHAIN_POWER),)

$(SHIFT_CHAIN)/figures.txt: $(SHIFT_CHAIN_SESSIONS) $(SHIFT_CHAIN)/func_SS.cells.tsv $(SHIFT_CHAIN)/power.sum \
    flow/shift_chain_power.py
	$(FLOW_PYTHON) flow/shift_chain_power.py --power $(SHIFT_CHAIN_POWER) --cells $(SHIFT_CHAIN)/func_SS.cells.tsv \
	    --sessions $(SHIFT_CHAIN_SESSIONS) --layout $(TOP)/final.odb > $@.new
	@mv $@.new $@
	@cat $@

# SPOILED INPUTS
# The placed top has no delay chain, and the thinned parasitics leave wires of the chain or its
# tree unannotated, which the session must refuse. A power table without one of the chain's
# buffers must stop the sums.
$(SHIFT_CHAIN)/spoiled/no_chain.txt: $(TOP)/stitched.odb $(TOP)/final.spef flow/shift_chain.tcl
	@mkdir -p $(@D)
	@if $(call shift_chain_vars,$<,$(TOP)/final.spef,FF,func,$(@D)/no_chain.tsv) $(PNR_RUN) flow/shift_chain.tcl > $@.log 2>&1; then \
	    tail -5 $@.log; echo "chain session passed a top without a delay chain"; exit 1; fi
	@grep -m1 'no .* chain at the root of reg_clk' $@.log | tee $@

$(SHIFT_CHAIN)/spoiled/mlse_top_thin.spef: $(TOP)/final.spef flow/spoil_spef.py
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/spoil_spef.py --keep-every 10 $< $@

$(SHIFT_CHAIN)/spoiled/annotation.txt: $(TOP)/final.odb $(SHIFT_CHAIN)/spoiled/mlse_top_thin.spef flow/shift_chain.tcl
	@if $(call shift_chain_vars,$<,$(SHIFT_CHAIN)/spoiled/mlse_top_thin.spef,FF,func,$(@D)/annotation.tsv) \
	    $(PNR_RUN) flow/shift_chain.tcl > $@.log 2>&1; then \
	    tail -5 $@.log; echo "chain session passed a top with nine nets in ten unannotated"; exit 1; fi
	@grep -m1 'has no parasitics' $@.log | tee $@

$(SHIFT_CHAIN)/spoiled/instances.tsv: $(SHIFT_CHAIN)/power.sum $(SHIFT_CHAIN)/func_SS.cells.tsv
	@mkdir -p $(@D)
	@first=$$(awk -F'\t' '$$1 == "chain" { print $$2; exit }' $(SHIFT_CHAIN)/func_SS.cells.tsv); \
	    test -n "$$first" && awk -F'\t' -v drop="$$first" '$$1 != drop' $(SHIFT_CHAIN_POWER) > $@

$(SHIFT_CHAIN)/spoiled/power.txt: $(SHIFT_CHAIN)/spoiled/instances.tsv $(SHIFT_CHAIN_SESSIONS) flow/shift_chain_power.py
	@if $(FLOW_PYTHON) flow/shift_chain_power.py --power $< --cells $(SHIFT_CHAIN)/func_SS.cells.tsv \
	    --sessions $(SHIFT_CHAIN_SESSIONS) --layout $(TOP)/final.odb > $@.log 2>&1; then \
	    cat $@.log; echo "chain power passed a table without a chain buffer"; exit 1; fi
	@grep -m1 'not in the power table' $@.log | tee $@

.PHONY: shift-chain shift-chain-fail
shift-chain: $(SHIFT_CHAIN)/figures.txt
shift-chain-fail: $(SHIFT_CHAIN)/spoiled/no_chain.txt $(SHIFT_CHAIN)/spoiled/annotation.txt $(SHIFT_CHAIN)/spoiled/power.txt
