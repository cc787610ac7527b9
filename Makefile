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
include mk/eco.mk
include mk/tile_unchanged.mk
include mk/eco_release.mk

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
$(TRIAL)/tile_engines%.v: $(TILE)/rtl.f $(TILE_RTL) constraints/mlse_tile.sdc $(SYNTH_SCRIPT)
	export ENGINES=$*; $(call synthesize,mlse_tile,$(TILE)/rtl.f,constraints/mlse_tile.sdc,$@,)

trial: $(foreach n,1 2 3,$(TRIAL)/tile_engines$(n).v)
	@grep -H 'cells,' $^ /dev/null $(addsuffix .log,$^) | sed 's/^.*tile_engines/ENGINES /'

# SIGN-OFF COMMAND
.PHONY: function function-eco vectors-check-eco early early-tile early-top
function:
	$(SIGNOFF) run signoff/mlse_top.toml --only lock,design,bench,coverage,mutants

# The ECO top's configuration, design and bench on the patched copy of the sources, and the
# patched generator's check of every vector case, the freeze case included.
function-eco: eco-tree
	$(SIGNOFF) run signoff/mlse_top_freeze.toml --only lock,design,bench

vectors-check-eco: eco-tree
	$(PYTHON) $(FLOW_BUILD)/eco/tree/tests/cases/gen_cases.py --check --out tests/cases

early: early-tile early-top

early-tile: $(TILE)/stitched.def
	$(SIGNOFF) run signoff/mlse_tile.toml --early $(TILE)/stitched.def

early-top: $(TOP)/stitched.def $(TILE_VIEWS)
	$(SIGNOFF) run signoff/mlse_top.toml --early $(TOP)/stitched.def

# SIGN-OFF
# Every level from a clean checkout to GDS, the ECO top included, the sign-off command on each, then
# the project's own checks on the routed layouts of the 1.1 top and of the ECO top, the ECO's
# figures against the 1.1 top's recorded rows, and the checks that the ECO left the tile as release
# 1.1 had it.
.PHONY: signoff
signoff: signoff-tile signoff-top signoff-eco
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final
	$(MAKE) --no-print-directory eco-checks scan-sim-eco tile-unchanged-views tile-unchanged-gds

# RELEASE
# From a clean checkout: every level signed off with the release bars, which compare the main
# figures with runs/signoff.csv, then every result that the documents quote, on the same layouts.
# Release 1.2.1 is the tile with the ECO top, whose hand-off views and manifest are made. It signs
# off the layout of release 1.2, which the same-layout checks compare with a build of that release.
.PHONY: release
release:
	$(MAKE) --no-print-directory signoff-tile signoff-top signoff-eco SIGNOFF_FLAGS=--release
	$(MAKE) --no-print-directory own-checks CHECK_STAGE=final
	$(MAKE) --no-print-directory eco-checks scan-sim-eco tile-unchanged-views tile-unchanged-gds
	$(MAKE) --no-print-directory eco-same-layout eco-same-figures
	$(MAKE) --no-print-directory handoff handoff-manifest HANDOFF_BACKEND=
	$(MAKE) --no-print-directory eco-same-manifest
	$(MAKE) --no-print-directory ir-split long-nets long-nets-fail shift-chain cell-breakdown pictures-plain pictures-routed drop-maps
	$(MAKE) --no-print-directory ndr-spacing ndr-spacing-fail crosstalk-fail clock-report cell-growth empty-area
	$(MAKE) --no-print-directory eco-checks-fail scan-sim-eco-fail tile-unchanged-fail eco-same-layout-fail eco-picture

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, and the last line counts them.
TEST_STEPS = model-test schedule schedule-clash vectors-check vectors-check-eco unit function function-eco tile-place tile-equiv \
	early-tile early-top tile-check tile-checks-fail scan-sim-tile scan-sim-top scan-sim-fail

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
