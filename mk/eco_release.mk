# SAME LAYOUT AS RELEASE 1.2
# Release 1.2.1 signs off the layout of release 1.2 again. The ECO top is compared with a build of
# the 1.2 commit, which makes the tile's GDS that the ECO's stream merges and then the ECO top: its
# DEF as text with comment lines left out, and its GDS by layout XOR, since the GDS carries its
# write time. ECO_RELEASE_BUILD may name the eco folder of an existing 1.2 build.
ECO_RELEASE_COMMIT := 02d9bdc
ECO_RELEASE := $(FLOW_BUILD)/release-1.2
ECO_RELEASE_BUILD ?= $(ECO_RELEASE)/build/eco
ECO_SAME := $(FLOW_BUILD)/eco_same

$(ECO_RELEASE)/src/Makefile:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(ECO_RELEASE_COMMIT) | tar -x -C $(@D)
	git rev-parse $(ECO_RELEASE_COMMIT) > $(ECO_RELEASE)/commit

$(ECO_RELEASE)/build/eco/final.gds: $(ECO_RELEASE)/src/Makefile
	@start=$$(date +%s); \
	$(MAKE) -C $(ECO_RELEASE)/src --no-print-directory FLOW_BUILD=$(abspath $(ECO_RELEASE)/build) tile-gds eco-backend \
	    > $(ECO_RELEASE)/eco-backend.log 2>&1 || { tail -30 $(ECO_RELEASE)/eco-backend.log; exit 1; }; \
	echo "release 1.2 ECO top built in $$(( $$(date +%s) - start )) s" | tee $(ECO_RELEASE)/time.txt

# DEF
def_same = $(FLOW_PYTHON) flow/def_same.py $(1) $(ECO_RELEASE_BUILD)/final.def

$(ECO_SAME)/def.txt: $(ECO_RELEASE_BUILD)/final.gds flow/def_same.py FORCE
	@mkdir -p $(@D)
	@$(call def_same,$(ECO)/final.def) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# One component of the ECO top placed elsewhere (a digit added to its x).
$(ECO_SAME)/spoiled/def.txt: $(ECO_RELEASE_BUILD)/final.gds flow/def_same.py FORCE
	@mkdir -p $(@D)
	@sed -E '0,/^( *- .* \+ (PLACED|FIXED) \( )([0-9]+) /s//\1\31 /' $(ECO)/final.def > $(@D)/moved.def
	@if cmp -s $(ECO)/final.def $(@D)/moved.def; then echo "no component to move"; exit 1; fi
	@if $(call def_same,$(@D)/moved.def) > $@.log 2>&1; then \
	    cat $@.log; echo "the DEF compare passed a moved component"; exit 1; fi
	@grep -m1 FAIL $@.log | tee $@

# GDS
# The ECO's GDS is named in the recipes only: as a target of the back end it would be streamed again
# whenever a script is newer than it.
eco_xor = $(FLOW_PYTHON) flow/tile_xor.py xor $(1) $(ECO_RELEASE_BUILD)/final.gds --top mlse_top --threads $(FLOW_THREADS) -o $(2)

$(ECO_SAME)/gds.txt: $(ECO_RELEASE_BUILD)/final.gds flow/tile_xor.py FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(call eco_xor,$(ECO)/final.gds,$@.new) > $@.log 2>&1 || { cat $@.log; exit 1; }; \
	echo "xor $$(( $$(date +%s) - start )) s" >> $@.new
	@mv $@.new $@
	@head -3 $@

# One M4 wire of the top's own moved up by 0.2 um.
$(ECO_SAME)/spoiled/mlse_top.gds: flow/tile_xor.py FORCE
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/tile_xor.py spoil $(ECO)/final.gds $@ --top mlse_top --move 40/0 --shift 0.2

$(ECO_SAME)/spoiled/gds.txt: $(ECO_SAME)/spoiled/mlse_top.gds $(ECO_RELEASE_BUILD)/final.gds flow/tile_xor.py
	@if $(call eco_xor,$<,$@) > $@.log 2>&1; then \
	    cat $@; echo "the XOR passed a GDS with one M4 wire moved"; exit 1; fi
	@grep FAIL $@

# SIGN-OFF FIGURES
# Every figure of each level's sign-off report against the 1.2 release run's, written to
# runs/release-1.2/ by `make release-1.2-figures` from that run's reports. The simulator's run time
# may differ, and on the ECO top the figures that its bench moves: release 1.2.1 adds reads around
# a core reset to the patched bench, which coverage and mutants run too. Those are reported with
# both values.
RELEASE_12_FIGURES := runs/release-1.2
RELEASE_12_REPORTS ?=
FIGURE_RUN_TIMES := rtl_simulation_s
FIGURE_BENCH_mlse_top_freeze := lines_percent branches_percent mutants_percent control_mutants_percent
report_figures = $(FLOW_PYTHON) flow/report_figures.py compare $(1) $(2) --run-time $(FIGURE_RUN_TIMES) \
    --bench-changed $(FIGURE_BENCH_$(3))

$(ECO_SAME)/figures-%.txt: $(SIGNOFF_BUILD)/%/report.json $(RELEASE_12_FIGURES)/%.csv flow/report_figures.py
	@mkdir -p $(@D)
	@$(call report_figures,$<,$(RELEASE_12_FIGURES)/$*.csv,$*) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The ECO top's setup slack altered by 1 ps in the reference.
$(ECO_SAME)/spoiled/figures.txt: $(SIGNOFF_BUILD)/mlse_top_freeze/report.json $(RELEASE_12_FIGURES)/mlse_top_freeze.csv \
    flow/report_figures.py
	@mkdir -p $(@D)
	@awk -F, 'BEGIN { OFS = "," } $$1 == "setup_slack_ns" { $$2 = $$2 + 0.001 } { print }' \
	    $(RELEASE_12_FIGURES)/mlse_top_freeze.csv > $(@D)/figures.csv
	@if cmp -s $(RELEASE_12_FIGURES)/mlse_top_freeze.csv $(@D)/figures.csv; then echo "no slack to alter"; exit 1; fi
	@if $(call report_figures,$<,$(@D)/figures.csv,mlse_top_freeze) > $@.log 2>&1; then \
	    cat $@.log; echo "the figures compare passed an altered slack"; exit 1; fi
	@grep -m1 FAIL $@.log | tee $@

.PHONY: release-1.2-figures
release-1.2-figures:
	@test -n "$(RELEASE_12_REPORTS)" || { echo "RELEASE_12_REPORTS must name the 1.2 release run's signoff folder"; exit 1; }
	for level in mlse_tile mlse_top mlse_top_freeze; do \
	    $(FLOW_PYTHON) flow/report_figures.py write $(RELEASE_12_REPORTS)/$$level/report.json \
	        --run "release 1.2 run at $(ECO_RELEASE_COMMIT)" -o $(RELEASE_12_FIGURES)/$$level.csv || exit 1; done

# HAND-OFF MANIFEST
# The view sums of release 1.2's manifest (c5b3293) against the manifest as it stands. The GDS of
# each level carries its write time, so its sum differs from build to build; the layouts are
# compared by XOR instead (tile-unchanged-gds, eco-same-layout).
MANIFEST_RELEASE_COMMIT := c5b3293
MANIFEST_WRITE_TIME := mlse_top:gds mlse_tile:gds
manifest_compare = $(FLOW_PYTHON) flow/manifest_compare.py $(1) $(ECO_SAME)/manifest-1.2.rst --differ $(MANIFEST_WRITE_TIME)

$(ECO_SAME)/manifest-1.2.rst: FORCE
	@mkdir -p $(@D)
	git show $(MANIFEST_RELEASE_COMMIT):runs/handoff-manifest.rst > $@

# The manifest is named in the recipes only, so that the compare never renders it again.
$(ECO_SAME)/manifest.txt: $(ECO_SAME)/manifest-1.2.rst flow/manifest_compare.py FORCE
	@$(call manifest_compare,runs/handoff-manifest.rst) > $@.new 2>&1 || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# The tile's LEF sum altered in a copy.
$(ECO_SAME)/spoiled/manifest.txt: $(ECO_SAME)/manifest-1.2.rst flow/manifest_compare.py FORCE
	@mkdir -p $(@D)
	@sed -E '/^lef +mlse_tile\.lef/s/ [0-9a-f]{8}/ 00000000/' runs/handoff-manifest.rst > $(@D)/manifest.rst
	@if cmp -s runs/handoff-manifest.rst $(@D)/manifest.rst; then echo "no tile LEF sum to alter"; exit 1; fi
	@if $(call manifest_compare,$(@D)/manifest.rst) > $@.log 2>&1; then \
	    cat $@.log; echo "the manifest compare passed an altered LEF sum"; exit 1; fi
	@grep -m1 FAIL $@.log | tee $@

# TARGETS
.PHONY: eco-release-build eco-same-layout eco-same-figures eco-same-manifest eco-same-layout-fail
eco-release-build: $(ECO_RELEASE_BUILD)/final.gds
eco-same-layout: $(ECO_SAME)/def.txt $(ECO_SAME)/gds.txt
eco-same-manifest: $(ECO_SAME)/manifest.txt
eco-same-figures: $(foreach level,mlse_tile mlse_top mlse_top_freeze,$(ECO_SAME)/figures-$(level).txt)
eco-same-layout-fail: $(ECO_SAME)/spoiled/def.txt $(ECO_SAME)/spoiled/gds.txt $(ECO_SAME)/spoiled/figures.txt \
    $(ECO_SAME)/spoiled/manifest.txt
	@echo "the moved component, the moved wire, the altered slack and the altered view sum each failed their compare"
