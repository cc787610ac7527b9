# MLSE detector slice

FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
PYTHON ?= python3
SIGNOFF ?= signoff

include tools/tools.mk
include mk/unit.mk
include mk/flow.mk
include mk/backend.mk
include mk/checks.mk
include mk/handoff.mk
include mk/pictures.mk
include mk/shiftchain.mk
include mk/drc.mk
include mk/rollin.mk
include mk/compare.mk
include mk/recovery.mk
include mk/trial.mk
include mk/power.mk

.DEFAULT_GOAL := test

# MODEL AND VECTORS
.PHONY: model-test schedule schedule-clash vectors-check
model-test:
	$(PYTHON) -m unittest discover -s tests/unit/model

schedule:
	$(PYTHON) model/schedule.py

# A schedule with a deliberate clash must fail.
schedule-clash:
	@if $(PYTHON) model/schedule.py --clash > build/schedule_clash.log 2>&1; then \
		echo "schedule check passed a clashing schedule"; exit 1; fi
	@grep -m1 clash build/schedule_clash.log

vectors-check:
	$(PYTHON) tests/cases/gen_cases.py --check

# TRIAL SYNTHESIS
# The tile at ENGINES 1, 2 and 3, to set ENGINES from the cell counts.
TRIAL := $(FLOW_BUILD)/trial
.PHONY: trial
$(TRIAL)/tile_engines%.v: $(TILE)/rtl.f $(TILE_RTL) $(TILE_SDCS) $(SYNTH_SCRIPT)
	export ENGINES=$*; $(call synthesize,mlse_tile,$(TILE)/rtl.f,$(TILE_SDC),$@,)

trial: $(foreach n,1 2 3,$(TRIAL)/tile_engines$(n).v)
	@grep -H 'cells,' $^ /dev/null $(addsuffix .log,$^) | sed 's/^.*tile_engines/ENGINES /'

# SIGN-OFF COMMAND
# Each run of a part of the sign-off gets a folder of its own, since a run empties its folder.
.PHONY: function function-grade early early-tile early-top
function:
	$(SIGNOFF) run $(TOP_CONF) --only lock,design,bench,coverage,mutants --out $(FLOW_BUILD)/function/$(TOP_LEVEL)

# Lock, design and bench at both levels of the grade
function-grade:
	$(SIGNOFF) run $(TILE_CONF) --only lock,design,bench --out $(FLOW_BUILD)/function/$(TILE_LEVEL)
	$(SIGNOFF) run $(TOP_CONF) --only lock,design,bench --out $(FLOW_BUILD)/function/$(TOP_LEVEL)

early: early-tile early-top

early-tile: $(TILE)/stitched.def
	$(SIGNOFF) run $(TILE_CONF) --early $(TILE)/stitched.def --out $(FLOW_BUILD)/early/$(TILE_LEVEL)

early-top: $(TOP)/stitched.def $(TILE_VIEWS)
	$(SIGNOFF) run $(TOP_CONF) --early $(TOP)/stitched.def --out $(FLOW_BUILD)/early/$(TOP_LEVEL)

# SPEED GRADES
# Any target of the 900 MHz grade as TARGET-900; signoff and release build both grades.
%-900:
	$(MAKE) --no-print-directory GRADE=900 $*

%-800:
	$(MAKE) --no-print-directory GRADE=800 $*

# SIGN-OFF
# Both levels of a grade from a clean checkout to GDS, the sign-off command on each (tile first),
# then the project's own checks on the routed layouts.
.PHONY: signoff signoff-grade
signoff:
	$(MAKE) --no-print-directory signoff-grade GRADE=800
	$(MAKE) --no-print-directory signoff-grade GRADE=900

signoff-grade: signoff-tile signoff-top
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final

# RELEASE
# From a clean checkout, for each grade: both levels signed off with the release bars, which
# compare the main figures with runs/signoff.csv, then every result that the documents quote, on
# the same layouts. The hand-off views with their manifest are the 800 MHz grade's.
.PHONY: release release-grade
release:
	$(MAKE) --no-print-directory release-grade GRADE=800
	$(MAKE) --no-print-directory release-grade GRADE=900

release-grade:
	$(MAKE) --no-print-directory signoff-tile signoff-top SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final
	$(MAKE) --no-print-directory rollin-check rollin-check-fail scan-sim-tile scan-sim-top scan-sim-fail
	$(if $(GRADE_SUFFIX),,$(MAKE) --no-print-directory handoff handoff-manifest HANDOFF_BACKEND=)
	$(MAKE) --no-print-directory ir-split long-nets long-nets-fail shift-chain cell-breakdown pictures-plain pictures-routed drop-maps
	$(MAKE) --no-print-directory ndr-spacing ndr-spacing-fail crosstalk-fail clock-report cell-growth empty-area \
	    pin-places pin-places-fail

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the last line counts them.
TEST_STEPS = model-test schedule schedule-clash vectors-check rollin-check rollin-check-fail unit function tile-place tile-equiv \
	early-tile early-top tile-check tile-checks-fail scan-sim-tile scan-sim-top scan-sim-fail \
	top-check function-grade-900 tile-place-900 tile-equiv-900 early-tile-900 top-check-900

.PHONY: test
test:
	@mkdir -p build
	@passed=0; failed=0; \
	for step in $(TEST_STEPS); do \
		echo "=== $$step"; \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step; then \
			passed=$$((passed + 1)); echo "=== $$step passed in $$(( $$(date +%s) - start )) s"; \
		else \
			failed=$$((failed + 1)); echo "=== $$step FAILED in $$(( $$(date +%s) - start )) s"; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
