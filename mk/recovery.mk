# POWER RECOVERY
# Data-path cells on paths with slack to spare take smaller sizes or higher thresholds, on the
# routed database, judged with the flow's routed extraction. The guard comes from the baseline:
# the flow's routed slack against sign-off's over the endpoints in the guard window, and the top's
# slack against flat slack on the paths into and out of a tile (flow/recovery_guard.py). The
# settings of each level hold the guard that doc/plan.rst derives.
RECOVERY := $(FLOW_BUILD)/recovery
RECOVERY_FLOOR := 25
RECOVERY_WINDOW := 200
$(RECOVERY)/%: THREADS := $(FLOW_THREADS)

# ENDPOINT SLACKS OF THE FLOW
# The flow times the endpoints that sign-off timed in func at SS.
$(RECOVERY)/%.endpoints: $(SIGNOFF_BUILD)/%/timing/func/SS/sta.tsv
	@mkdir -p $(@D)
	awk -F'\t' '$$1 == "slack" && $$2 == "max" && $$3 == "setup" {print $$6}' $< | sort -u > $@
	@test -s $@ || { echo "no setup endpoints in $<"; exit 1; }

$(RECOVERY)/mlse_tile_slacks.tsv: $(TILE)/final.odb $(TILE)/final.spef $(TILE_SDCS) flow/endpoint_slacks.tcl \
    $(RECOVERY)/mlse_tile.endpoints
	DESIGN=mlse_tile ENDPOINTS=$(RECOVERY)/mlse_tile.endpoints IN=$(TILE)/final.odb SPEF=$(TILE)/final.spef SDC=$(TILE_SDC) BLOCK_LEFS= \
	    LIB_FILES="$(call kit_libs,SS)" OUT=$@ $(PNR_RUN) flow/endpoint_slacks.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

$(RECOVERY)/mlse_top_slacks.tsv: $(TOP)/final.odb $(TOP)/final.spef $(TOP_SDCS) flow/endpoint_slacks.tcl \
    $(RECOVERY)/mlse_top.endpoints
	DESIGN=mlse_top ENDPOINTS=$(RECOVERY)/mlse_top.endpoints IN=$(TOP)/final.odb SPEF=$(TOP)/final.spef SDC=$(TOP_SDC) \
	    BLOCK_LEFS="$(MEMORY_LEFS) $(TILE_ROUTED)/mlse_tile.lef" \
	    LIB_FILES="$(call kit_libs,SS) $(MEMORY_LIBS) $(TILE_ROUTED)/mlse_tile_SS.lib" \
	    OUT=$@ $(PNR_RUN) flow/endpoint_slacks.tcl > $@.log 2>&1 || { tail $@.log; exit 1; }

# GUARD
recovery_guard = $(FLOW_PYTHON) flow/recovery_guard.py --floor $(RECOVERY_FLOOR) --window $(RECOVERY_WINDOW) \
    --level mlse_tile=$(SIGNOFF_BUILD)/$(TILE_LEVEL)/timing/func/SS/sta.tsv,$(1) \
    --level mlse_top=$(SIGNOFF_BUILD)/$(TOP_LEVEL)/timing/func/SS/sta.tsv,$(2) \
    --top $(SIGNOFF_BUILD)/$(TOP_LEVEL)/timing/func/SS/sta.tsv --flat $(FLOW_BUILD)/checks/final/setup_SS.txt

$(RECOVERY)/guard.txt: $(RECOVERY)/mlse_tile_slacks.tsv $(RECOVERY)/mlse_top_slacks.tsv flow/recovery_guard.py FORCE
	$(call recovery_guard,$(RECOVERY)/mlse_tile_slacks.tsv,$(RECOVERY)/mlse_top_slacks.tsv) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# A flow table that misses one endpoint of sign-off's must fail.
$(RECOVERY)/spoiled/guard.txt: $(RECOVERY)/mlse_tile_slacks.tsv $(RECOVERY)/mlse_top_slacks.tsv flow/recovery_guard.py FORCE
	@mkdir -p $(@D)
	sed '2d' $(RECOVERY)/mlse_tile_slacks.tsv > $(@D)/mlse_tile_slacks.tsv
	@if $(call recovery_guard,$(@D)/mlse_tile_slacks.tsv,$(RECOVERY)/mlse_top_slacks.tsv) > $@.log 2>&1; then \
	    cat $@.log; echo "the guard passed a flow table with an endpoint missing"; exit 1; fi
	@grep -m1 'not timed by the flow' $@.log | tee $@

.PHONY: recovery-guard recovery-guard-fail
recovery-guard: $(RECOVERY)/guard.txt
recovery-guard-fail: $(RECOVERY)/spoiled/guard.txt

# CHANGES ON THE ROUTED LAYOUT
# Every cell that the recovery changed stands in the finished layout with its new master, and none
# is a cell of the clock network. The list with one clock buffer added must fail.
recovery_check = $(FLOW_PYTHON) flow/recovery_check.py --changes $(1) --def $(FLOW_BUILD)/$(2)/final.def

$(RECOVERY)/%_changes.txt: $(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/recovered.odb flow/recovery_check.py
	@mkdir -p $(@D)
	$(call recovery_check,$(FLOW_BUILD)/$*/recovered_changes.tsv,$*) > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(RECOVERY)/spoiled/%_changes.txt: $(FLOW_BUILD)/%/final.def $(FLOW_BUILD)/%/recovered.odb flow/recovery_check.py
	@mkdir -p $(@D)
	cp $(FLOW_BUILD)/$*/recovered_changes.tsv $(@D)/$*_changes.tsv
	grep -m1 -o 'clkbuf_[^ ]* [A-Z0-9a-z_]*' $(FLOW_BUILD)/$*/final.def | awk '{print $$1 "\t" $$2 "\t" $$2}' >> $(@D)/$*_changes.tsv
	@if $(call recovery_check,$(@D)/$*_changes.tsv,$*) > $@.log 2>&1; then \
	    cat $@.log; echo "the check passed a changed clock buffer"; exit 1; fi
	@grep -m1 'clock network' $@.log | tee $@

.PHONY: recovery-check recovery-check-fail
recovery-check: $(RECOVERY)/mlse_tile_changes.txt $(RECOVERY)/mlse_top_changes.txt
recovery-check-fail: $(RECOVERY)/spoiled/mlse_tile_changes.txt $(RECOVERY)/spoiled/mlse_top_changes.txt
