# FIGURE COMPARES
# Release 1.3 first builds the rolled-in RTL with release 1.1's flow and settings (the baseline) and
# compares its main sign-off figures with release 1.2.1's recorded rows, read from the record file
# at the 1.2.1 commit: the tile's rows and the ECO top's. The baseline's own main figures are then
# kept in runs/baseline/record.csv, and every recovery step is compared with them. A figure is
# within the record's tolerance (2%; a slack: of the period) or named as a designed difference in
# the step's list, with its cause. Each compare must fail on an unnamed difference, a missing
# figure and a spoiled report.
COMPARE := $(FLOW_BUILD)/compare
COMPARE_PERCENT := 2
BASELINE_RELEASE := 3add435
BASELINE_ROWS := runs/baseline/record.csv
# The compare's reference: release 1.2.1 for the baseline, the baseline for a recovery step.
COMPARE_WITH ?= release-1.2.1
COMPARE_RECORD_release-1.2.1 := $(COMPARE)/record-1.2.1.csv
COMPARE_NAME_release-1.2.1_mlse_tile := mlse_tile
COMPARE_NAME_release-1.2.1_mlse_top := mlse_top_freeze
COMPARE_DIFFERENCES_release-1.2.1 := runs/baseline/differences
COMPARE_RECORD_baseline := $(BASELINE_ROWS)
COMPARE_NAME_baseline_mlse_tile := mlse_tile
COMPARE_NAME_baseline_mlse_top := mlse_top
COMPARE_DIFFERENCES_baseline := runs/recovery/differences
# Release 1.4: the 800 MHz grade, rebuilt after an RTL change, against release 1.3's recorded rows.
RELEASE_1_3 := 6cd34e6
COMPARE_RECORD_release-1.3 := $(COMPARE)/record-1.3.csv
COMPARE_NAME_release-1.3_mlse_tile := mlse_tile
COMPARE_NAME_release-1.3_mlse_top := mlse_top
COMPARE_DIFFERENCES_release-1.3 := runs/grade800/differences
COMPARE_OUT := $(COMPARE)/$(COMPARE_WITH)
figure_compare = $(FLOW_PYTHON) flow/figure_compare.py --report $(2) --design $(1) \
    --record $(COMPARE_RECORD_$(COMPARE_WITH)) --reference $(COMPARE_NAME_$(COMPARE_WITH)_$(1)) \
    --differences $(COMPARE_DIFFERENCES_$(COMPARE_WITH))/$(1).csv --percent $(COMPARE_PERCENT) \
    --old-label $(COMPARE_WITH) --new-label $(COMPARE_LABEL)
COMPARE_LABEL ?= this-run

$(COMPARE)/record-1.2.1.csv: FORCE
	@mkdir -p $(@D)
	git show $(BASELINE_RELEASE):runs/signoff.csv > $@.new
	@mv $@.new $@

$(COMPARE)/record-1.3.csv: FORCE
	@mkdir -p $(@D)
	git show $(RELEASE_1_3):runs/signoff.csv > $@.new
	@mv $@.new $@

$(COMPARE_OUT)/%.txt: $(SIGNOFF_BUILD)/%/report.json $(COMPARE_RECORD_$(COMPARE_WITH)) flow/figure_compare.py FORCE
	@mkdir -p $(@D)
	$(call figure_compare,$*,$<) --table $(COMPARE_OUT)/$*.rst > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Each spoiled report must fail with its own reason: a difference that is not named (die area 5% up),
# a missing figure (no timed endpoints) and a report cut in half.
COMPARE_SPOILS := unnamed:'not named' missing:'missing from the report' broken:'unreadable report'
$(COMPARE_OUT)/spoiled/%.txt: $(SIGNOFF_BUILD)/%/report.json $(COMPARE_RECORD_$(COMPARE_WITH)) flow/figure_compare.py FORCE
	@mkdir -p $(@D)
	@rm -f $@.new
	@for spoil in $(COMPARE_SPOILS); do \
	    kind=$${spoil%%:*}; reason=$${spoil#*:}; \
	    $(FLOW_PYTHON) flow/figure_compare.py --report $< --spoil $$kind --spoiled $(@D)/$*_$$kind.json || exit 1; \
	    if $(call figure_compare,$*,$(@D)/$*_$$kind.json) > $(@D)/$*_$$kind.log 2>&1; then \
	        cat $(@D)/$*_$$kind.log; echo "the compare passed the $$kind report"; exit 1; fi; \
	    grep -m1 "FAIL:.*$$reason" $(@D)/$*_$$kind.log >> $@.new || { cat $(@D)/$*_$$kind.log; \
	        echo "the $$kind report failed for another reason"; exit 1; }; \
	done
	@mv $@.new $@
	@cat $@

# The baseline's main figures, written from its two sign-off reports once its compare has passed.
BASELINE_RUN ?= the run at $(shell git rev-parse --short HEAD)
baseline-rows: $(COMPARE)/release-1.2.1/mlse_tile.txt $(COMPARE)/release-1.2.1/mlse_top.txt
	@mkdir -p $(dir $(BASELINE_ROWS))
	echo "# Written by make baseline-rows (flow/figure_compare.py --rows-out) from the sign-off reports of $(BASELINE_RUN)." \
	    > $(BASELINE_ROWS).new
	echo "name,figure,value" >> $(BASELINE_ROWS).new
	for level in mlse_tile mlse_top; do \
	    $(FLOW_PYTHON) flow/figure_compare.py --report $(SIGNOFF_BUILD)/$$level/report.json --design $$level \
	        --rows-out $(COMPARE)/$$level.rows || exit 1; \
	    cat $(COMPARE)/$$level.rows >> $(BASELINE_ROWS).new; done
	mv $(BASELINE_ROWS).new $(BASELINE_ROWS)

.PHONY: compare compare-fail baseline-rows
compare: $(COMPARE_OUT)/mlse_tile.txt $(COMPARE_OUT)/mlse_top.txt
compare-fail: $(COMPARE_OUT)/spoiled/mlse_tile.txt $(COMPARE_OUT)/spoiled/mlse_top.txt

# RECOVERY STEPS
# Each recovery step is judged by a sign-off run of the checks that give the layout's main figures
# (the bench's figures come from the RTL, which no step changes), in a folder of its own, and its
# figures are compared with the baseline's: within tolerance, or named in runs/recovery/STEP/.
STEP ?= step
STEP_BUILD := $(FLOW_BUILD)/steps/$(STEP)
STEP_CHECKS := size,placement,routing,power,slack,constrained,exceptions,electrical,clocks
step_compare = $(FLOW_PYTHON) flow/figure_compare.py --partial --report $(STEP_BUILD)/$(1)/report.json --design $(1) \
    --record $(BASELINE_ROWS) --reference $(1) --differences runs/recovery/$(STEP)/$(1).csv \
    --percent $(COMPARE_PERCENT) --old-label baseline --new-label $(STEP)

# The runs use the levels' own sign-off folders, tile first, because the top counts each tile's
# power from the tile's run there; each report is then kept with the step.
$(STEP_BUILD)/%/report.json: FORCE
	@mkdir -p $(@D)
	$(SIGNOFF) run signoff/$*.toml --only $(STEP_CHECKS) -j $(SIGNOFF_THREADS) > $(@D).log 2>&1 || \
	    { tail -20 $(@D).log; exit 1; }
	cp $(SIGNOFF_BUILD)/$*/report.json $@
	@tail -3 $(@D).log

$(STEP_BUILD)/%.txt: $(BASELINE_ROWS) flow/figure_compare.py FORCE
	$(call step_compare,$*) --table $(STEP_BUILD)/$*.rst > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

.PHONY: step-signoff step-compare
step-signoff:
	$(MAKE) --no-print-directory $(STEP_BUILD)/mlse_tile/report.json
	$(MAKE) --no-print-directory $(STEP_BUILD)/mlse_top/report.json
step-compare: $(STEP_BUILD)/mlse_tile.txt $(STEP_BUILD)/mlse_top.txt
