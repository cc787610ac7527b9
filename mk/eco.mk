# TARGET FREEZE ECO
# Release 1.2 adds the target freeze to the routed 1.1 top as a functional ECO. The RTL and bench
# changes are patches in eco/, applied to a copy of the sources in $(ECO)/tree; the 1.1 sources,
# their flow and their layouts stay as they are. The ECO works on the routed 1.1 top in steps,
# each with a database of its own, and each redone only when its inputs' content changes.
ECO := $(FLOW_BUILD)/eco
ECO_EDIT := $(ECO)/edit
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(shell git ls-files rtl tb model tests 2>/dev/null | grep -v '\.hex$$')
ECO_CHAINS := $(ECO_EDIT)/mlse_top.chains
$(ECO)/%: THREADS := $(FLOW_THREADS)

# PATCHED COPY
$(ECO)/tree.sum: $(ECO_PATCHES) $(ECO_SOURCES) flow/eco_tree.py FORCE
	$(call input_sum,$(filter-out FORCE,$^),)

$(ECO)/design.json: $(ECO)/tree.sum
	$(FLOW_PYTHON) flow/eco_tree.py --out $(ECO)/tree --design $@ $(ECO_PATCHES) > $(ECO)/tree.log

$(ECO)/rtl.f: $(ECO)/design.json
	@$(FLOW_PYTHON) -c "import json; print('\n'.join(f for f in json.load(open('$<'))['files'] \
	    if '/rtl/tile/' not in f))" > $@

# RESYNTHESIS
# The patched RTL synthesized as the 1.1 top was, against the tile's placed slow view. Equivalence
# and the RTL check of the ECO's sign-off prove the edited layout against it.
$(ECO)/synth.sum: $(ECO)/rtl.f constraints/mlse_top.sdc $(SYNTH_SCRIPT) $(TILE)/mlse_tile_SS.lib FORCE
	$(call input_sum,$(filter-out FORCE,$^) $(shell cat $(ECO)/rtl.f 2>/dev/null),$(SYNTH_LIBS))

$(ECO)/synth.v: private SYNTH_LIBS += $(TILE)/mlse_tile_SS.lib
$(ECO)/synth.v: $(ECO)/synth.sum
	$(call timed,synth,$(call synthesize,mlse_top,$(ECO)/rtl.f,constraints/mlse_top.sdc,$@,))

# ECO LOGIC
# The logic that the ECO adds, written against the 1.1 layout's registers and synthesized alone
# with the libraries and barred cells of the 1.1 top.
$(ECO)/logic.sum: flow/eco_freeze_logic.sv flow/eco_freeze_logic.sdc $(SYNTH_SCRIPT) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(SYNTH_LIBS))

$(ECO)/logic.v: $(ECO)/logic.sum
	@echo flow/eco_freeze_logic.sv > $(ECO)/logic.f
	$(call timed,logic,$(call synthesize,mlse_freeze_eco,$(ECO)/logic.f,flow/eco_freeze_logic.sdc,$@,))

# EDITS
# The layout's netlist and places, the ECO's logic and the patched RTL's register names give the
# edit script, the list of nets whose pins change and the ECO's chain list. The tile's files are
# summed here, before the ECO's first step.
$(ECO_EDIT)/edit.sum: $(TOP)/final.v $(TOP)/final.def $(ECO)/logic.v $(ECO)/synth.v $(TOP)/stitched.chains \
    flow/eco_freeze.py FORCE
	$(call input_sum,$(filter-out FORCE,$^),)

$(ECO_EDIT)/edits.tcl $(ECO_EDIT)/nets.txt $(ECO_EDIT)/report.json $(ECO_CHAINS) &: $(ECO_EDIT)/edit.sum
	$(FLOW_PYTHON) flow/tile_unchanged.py sums --tile $(TILE) --out $(ECO)/tile_before.sha256
	$(FLOW_PYTHON) flow/eco_freeze.py --layout-netlist $(TOP)/final.v --layout-def $(TOP)/final.def \
	    --logic $(ECO)/logic.v --synth $(ECO)/synth.v --chains $(TOP)/stitched.chains \
	    --tcl $(ECO_EDIT)/edits.tcl --nets $(ECO_EDIT)/nets.txt --report $(ECO_EDIT)/report.json \
	    --chains-out $(ECO_CHAINS) > $(ECO_EDIT)/edits.log || { cat $(ECO_EDIT)/edits.log; exit 1; }
	@cat $(ECO_EDIT)/edits.log

# PLACES
# New cells in free sites beside the logic that they join; every layout cell stays where it is.
$(ECO)/place.sum: $(TOP)/final.odb $(ECO_EDIT)/edits.tcl $(ECO_EDIT)/nets.txt flow/eco_place.tcl \
    flow/mlse_top_settings.tcl $(TILE_ROUTED_VIEWS) $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE))

$(ECO)/placed.odb: $(ECO)/place.sum
	$(call timed,eco_place,$(TOP_BACKEND_VARS) IN=$(TOP)/final.odb EDITS=$(ECO_EDIT)/edits.tcl NETS=$(ECO_EDIT)/nets.txt \
	    OUT=$@ $(PNR_RUN) flow/eco_place.tcl)

# ROUTE AND REPAIR
# The changed nets are routed, and the touched paths repaired by sizing and buffers.
$(ECO)/route.sum: $(ECO)/placed.odb $(ECO_EDIT)/nets.txt flow/eco_route.tcl flow/mlse_top_settings.tcl \
    $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),$(KIT_DONT_USE))

$(ECO)/routed.odb: $(ECO)/route.sum
	$(call timed,eco_route,$(TOP_BACKEND_VARS) IN=$(ECO)/placed.odb NETS=$(ECO_EDIT)/nets.txt OUT=$@ \
	    $(PNR_RUN) flow/eco_route.tcl)

# FILL, EXTRACTION AND GDS
# The 1.1 top's own finishing stage and stream, on the ECO's routed database. The tile's files are
# summed again once the GDS is written, and must not have changed.
$(ECO)/final.sum: $(ECO)/routed.odb flow/finish.tcl flow/mlse_top_settings.tcl $(BACKEND_SCRIPTS) FORCE
	$(call input_sum,$(filter-out FORCE,$^),)

$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef &: $(ECO)/final.sum
	$(call timed,eco_finish,$(TOP_BACKEND_VARS) IN=$(ECO)/routed.odb OUT=$(ECO)/final.odb $(PNR_RUN) flow/finish.tcl)

$(ECO)/stream.sum: $(ECO)/final.def $(TILE)/final.def $(TILE_ROUTED)/mlse_tile.lef flow/stream.py FORCE
	$(call input_sum,$(filter-out FORCE,$^),)

$(ECO)/final.gds: $(ECO)/stream.sum
	$(call timed,eco_stream,$(STREAM) --lef $(TILE_ROUTED)/mlse_tile.lef $(addprefix --lef ,$(MEMORY_LEFS)) \
	    $(addprefix --merge ,$(KIT_GDS) $(TILE)/final.gds) $(MEMORY_BLACK_BOXES) --top mlse_top $(ECO)/final.def $@)
	$(FLOW_PYTHON) flow/tile_unchanged.py sums --tile $(TILE) --out $(ECO)/tile_after.sha256
	$(FLOW_PYTHON) flow/tile_unchanged.py compare $(ECO)/tile_before.sha256 $(ECO)/tile_after.sha256 \
	    > $(ECO)/tile_unchanged.txt || { cat $(ECO)/tile_unchanged.txt; exit 1; }
	@cat $(ECO)/tile_unchanged.txt

# The ECO's figures, and the check that it wrote no tile file, seen to fail on a list with one sum
# altered.
$(ECO)/tile_spoiled.sha256: $(ECO)/final.gds
	sed '\#/final\.gds$$#s/^[0-9a-f]\{8\}/00000000/' $(ECO)/tile_after.sha256 > $@
	@if cmp -s $(ECO)/tile_after.sha256 $@; then echo "no final.gds sum to alter"; exit 1; fi

$(ECO)/tile_spoiled.txt: $(ECO)/tile_spoiled.sha256 flow/tile_unchanged.py
	@if $(FLOW_PYTHON) flow/tile_unchanged.py compare $(ECO)/tile_before.sha256 $< > $@.log 2>&1; then \
	    cat $@.log; echo "the tile compare passed a tile GDS whose sum changed"; exit 1; fi
	@grep -m1 FAIL $@.log | tee $@

# SIZE AND PICTURE
# The cells that the ECO added, against the 1.1 layout; the count fails on a moved or removed cell.
$(ECO)/added.txt: $(ECO)/final.def $(TOP)/final.def flow/eco_added.py
	$(FLOW_PYTHON) flow/eco_added.py $(TOP)/final.def $< -o $@ > $(ECO)/added_summary.txt || \
	    { cat $(ECO)/added_summary.txt; rm -f $@; exit 1; }
	@cat $(ECO)/added_summary.txt

# The count must fail on a layout where one cell of the 1.1 top has moved.
$(ECO)/spoiled/moved.def: $(ECO)/final.def
	@mkdir -p $(@D)
	sed '0,/\(^    - u_south\.u_const_gen\.a_r[^(]*PLACED ( \)\([0-9]*\)/s//\11\2/' $< > $@
	@if cmp -s $< $@; then echo "no cell to move in $<"; exit 1; fi

$(ECO)/spoiled/added.txt: $(ECO)/spoiled/moved.def $(TOP)/final.def flow/eco_added.py
	@if $(FLOW_PYTHON) flow/eco_added.py $(TOP)/final.def $< -o $(@D)/added_list.txt > $@.log 2>&1; then \
	    cat $@.log; echo "the count passed a layout with a moved cell"; exit 1; fi
	@grep -m1 'changed:' $@.log | tee $@

# The routed ECO top with the added cells marked, whole and around the south band's logic.
# Highlights and labels are drawn only by the GUI, so the script runs in it, off screen. A picture
# that could not be written is only a warning there, hence the test for both files.
ECO_PICTURE_AREA := 100 0 260 60
$(ECO)/final.png: $(ECO)/final.def $(ECO)/added.txt flow/eco_picture.tcl
	@rm -f $@ $(ECO)/final_area.png
	IN=$< OUT=$(abspath $@) WIDTH=1200 CELLS=$(ECO)/added.txt AREA="$(ECO_PICTURE_AREA)" \
	    BLOCK_LEFS="$(MEMORY_LEFS) $(TILE)/mlse_tile.lef" LIB_FILES= \
	    $(OPENROAD_RUN) -gui flow/eco_picture.tcl > $@.log 2>&1 || { tail $@.log; rm -f $@; exit 1; }
	@test -s $@ && test -s $(ECO)/final_area.png || \
	    { tail $@.log; rm -f $@; echo "$@ or its close-up was not written"; exit 1; }

# SCAN
# The ECO's chain list is the 1.1 stitch report with the counts of the chains that took new flops
# raised. The routed ECO netlist is shifted through every chain with it, and must fail when one
# chain is expected a flop longer.
SCAN_ECO_NETLISTS := $(ECO)/final_logic.v $(TILE)/stitched.v $(wildcard tb/models/fakeram*.sv)

$(ECO)/final_logic.v: $(ECO)/final.v flow/logic_netlist.py
	$(FLOW_PYTHON) flow/logic_netlist.py $< $@

$(SCAN_SIM)/eco.lengths: $(ECO_CHAINS) $(TILE)/stitched.chains tests/scan/expected.py
	$(FLOW_PYTHON) tests/scan/expected.py $< --block $(TILE)/stitched.chains -o $@

$(SCAN_SIM)/broken/eco.lengths: $(ECO_CHAINS) $(TILE)/stitched.chains tests/scan/expected.py
	$(FLOW_PYTHON) tests/scan/expected.py $< --block $(TILE)/stitched.chains --lengthen 1 -o $@

$(SCAN_SIM)/eco.txt: $(SCAN_SIM)/eco.lengths $(SCAN_CELLS) $(SCAN_ECO_NETLISTS) $(SCAN_BENCH) tests/scan/scan_top_tb.sv
	$(call scan_sim,top,$(SCAN_ECO_NETLISTS),$<) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@grep -q 'scan shift passed' $@.log || { tail -20 $@.log; exit 1; }
	@grep '^chain\|passed' $@.log | tee $@

$(SCAN_SIM)/broken/eco.txt: $(SCAN_SIM)/broken/eco.lengths $(SCAN_CELLS) $(SCAN_ECO_NETLISTS) $(SCAN_BENCH) tests/scan/scan_top_tb.sv
	@if $(call scan_sim,top,$(SCAN_ECO_NETLISTS),$<) > $@.log 2>&1; then \
	    tail -20 $@.log; echo "scan simulation passed a chain of the wrong length"; exit 1; fi
	@grep -m1 'scan mismatches' $@.log | tee $@

# EXCEPTIONS
# Endpoints under the constraints' exceptions in func, on the 1.1 top and on the ECO top. The ECO
# may add only the FREEZE register, which takes the written bit and address that the register
# domain holds; the compare must fail when that endpoint is not expected.
ECO_EXCEPTIONS := $(ECO)/exceptions
ECO_NEW_EXCEPTED := reg_clk_to_clk u_south.u_access.freeze$$_DFFE_PP_/D
eco_exception_list = $(TOP_BACKEND_VARS) LIB_FILES="$(call kit_libs,SS) $(MEMORY_LIBS) $(TILE_ROUTED)/mlse_tile_SS.lib" \
    IN=$(1) OUT=$(2) $(PNR_RUN) flow/eco_exceptions.tcl

$(ECO_EXCEPTIONS)/release-1.1.txt: $(TOP)/final.odb constraints/mlse_top.sdc flow/eco_exceptions.tcl
	@mkdir -p $(@D)
	$(call eco_exception_list,$<,$@) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(ECO_EXCEPTIONS)/eco.txt: $(ECO)/final.odb constraints/mlse_top.sdc flow/eco_exceptions.tcl
	@mkdir -p $(@D)
	$(call eco_exception_list,$<,$@) > $@.log 2>&1 || { tail -20 $@.log; exit 1; }

$(ECO_EXCEPTIONS)/compare.txt: $(ECO_EXCEPTIONS)/release-1.1.txt $(ECO_EXCEPTIONS)/eco.txt flow/eco_exceptions.py
	$(FLOW_PYTHON) flow/eco_exceptions.py $(ECO_EXCEPTIONS)/release-1.1.txt $(ECO_EXCEPTIONS)/eco.txt --new '$(ECO_NEW_EXCEPTED)' > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(ECO_EXCEPTIONS)/spoiled.txt: $(ECO_EXCEPTIONS)/release-1.1.txt $(ECO_EXCEPTIONS)/eco.txt flow/eco_exceptions.py
	@if $(FLOW_PYTHON) flow/eco_exceptions.py $(ECO_EXCEPTIONS)/release-1.1.txt $(ECO_EXCEPTIONS)/eco.txt > $@.log 2>&1; then \
	    cat $@.log; echo "the compare passed an endpoint that nobody expected"; exit 1; fi
	@grep -m1 FAIL $@.log | tee $@

# SIGN-OFF OF THE ECO TOP
# The record holds the ECO top's own figures from run to run, as it holds every design's.
signoff-eco: eco-backend
	$(SIGNOFF) run signoff/mlse_top_freeze.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS)

# AGAINST RELEASE 1.1
# Every main figure of the ECO top's sign-off report against the 1.1 top's recorded rows: within
# the record's tolerance, or a designed difference named with its change and cause in
# eco/freeze_differences.csv. The 2% is the record's tolerance (a slack: of the period).
ECO_COMPARE := $(ECO)/compare
ECO_REPORT := $(SIGNOFF_BUILD)/mlse_top_freeze/report.json
ECO_COMPARE_PERCENT := 2
eco_compare = $(FLOW_PYTHON) flow/eco_compare.py --report $(1) --design mlse_top_freeze --record runs/signoff.csv \
    --reference mlse_top --differences eco/freeze_differences.csv --percent $(ECO_COMPARE_PERCENT)

$(ECO_COMPARE)/compare.txt: $(ECO_REPORT) runs/signoff.csv eco/freeze_differences.csv flow/eco_compare.py
	@mkdir -p $(@D)
	$(call eco_compare,$<) --table $(ECO_COMPARE)/compare.rst > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# Each spoiled report must fail with its own reason: a difference that is not named (power 5% up),
# a missing figure (no timed endpoints) and a report cut in half.
ECO_COMPARE_SPOILS := unnamed:'not named' missing:'missing from the report' broken:'unreadable report'
$(ECO_COMPARE)/spoiled.txt: $(ECO_REPORT) runs/signoff.csv eco/freeze_differences.csv flow/eco_compare.py
	@mkdir -p $(@D)
	@rm -f $@.new
	@for spoil in $(ECO_COMPARE_SPOILS); do \
	    kind=$${spoil%%:*}; reason=$${spoil#*:}; \
	    $(FLOW_PYTHON) flow/eco_compare.py --report $< --spoil $$kind --spoiled $(ECO_COMPARE)/$$kind.json || exit 1; \
	    if $(call eco_compare,$(ECO_COMPARE)/$$kind.json) > $(ECO_COMPARE)/$$kind.log 2>&1; then \
	        cat $(ECO_COMPARE)/$$kind.log; echo "the compare passed the $$kind report"; exit 1; fi; \
	    grep -m1 "FAIL:.*$$reason" $(ECO_COMPARE)/$$kind.log >> $@.new || { cat $(ECO_COMPARE)/$$kind.log; \
	        echo "the $$kind report failed for another reason"; exit 1; }; \
	done
	@mv $@.new $@
	@cat $@

# RECORD OF RELEASE 1.1
# The tile's and the 1.1 top's rows stay exactly as release 1.1 (f8e7899) recorded them.
RECORD_RELEASE := f8e7899
RECORD_KEPT := mlse_tile mlse_top
record_rows = grep -E '^($(subst $(space),|,$(RECORD_KEPT))),' $(1)
space := $(subst ,, )

$(ECO_COMPARE)/record-1.1.csv: FORCE
	@mkdir -p $(@D)
	git show $(RECORD_RELEASE):runs/signoff.csv > $@

$(ECO_COMPARE)/record.txt: $(ECO_COMPARE)/record-1.1.csv runs/signoff.csv
	@$(call record_rows,$<) > $(ECO_COMPARE)/kept-1.1.csv
	@$(call record_rows,runs/signoff.csv) > $(ECO_COMPARE)/kept.csv
	@test -s $(ECO_COMPARE)/kept-1.1.csv || { echo "no rows of $(RECORD_KEPT) at $(RECORD_RELEASE)"; exit 1; }
	@diff $(ECO_COMPARE)/kept-1.1.csv $(ECO_COMPARE)/kept.csv || { echo "rows of $(RECORD_KEPT) differ from $(RECORD_RELEASE)'s"; exit 1; }
	@echo "$$(wc -l < $(ECO_COMPARE)/kept.csv) rows of $(RECORD_KEPT) equal those of $(RECORD_RELEASE)" | tee $@

# One 1.1 top row changed in its last digit must fail.
$(ECO_COMPARE)/record-spoiled.txt: $(ECO_COMPARE)/record-1.1.csv runs/signoff.csv
	@sed -E '0,/^mlse_top,setup_slack_ns,/s/^(mlse_top,setup_slack_ns,.*)[0-9]$$/\19/' runs/signoff.csv > $(ECO_COMPARE)/spoiled.csv
	@! cmp -s runs/signoff.csv $(ECO_COMPARE)/spoiled.csv || { echo "the record was not spoiled"; exit 1; }
	@$(call record_rows,$<) > $(ECO_COMPARE)/kept-1.1.csv
	@$(call record_rows,$(ECO_COMPARE)/spoiled.csv) > $(ECO_COMPARE)/kept-spoiled.csv
	@if diff $(ECO_COMPARE)/kept-1.1.csv $(ECO_COMPARE)/kept-spoiled.csv > /dev/null; then \
	    echo "the compare passed a changed row"; exit 1; fi
	@echo "a changed mlse_top,setup_slack_ns row fails the compare" | tee $@

# The project's own checks on the ECO top, in folders of their own: flat timing and loops on the
# ECO's sign-off netlist and parasitics, layout limits, crosstalk, and the four-state reset run of
# the patched RTL. The ECO's layouts are taken as they stand.
ECO_SIGNOFF_RUN := $(SIGNOFF_BUILD)/mlse_top_freeze
ECO_CHECK_VARS = CHECK_STAGE=final TOP=$(ECO) CHECKS=$(FLOW_BUILD)/checks_eco/final \
    CROSSTALK=$(FLOW_BUILD)/checks_eco/crosstalk FOUR_STATE=$(FLOW_BUILD)/checks_eco/rtl \
    FLAT_NETLIST_mlse_top=$(ECO_SIGNOFF_RUN)/layout/final.v \
    FLAT_SPEF_mlse_top_SS=$(ECO_SIGNOFF_RUN)/parasitics/SS.spef FLAT_SPEF_mlse_top_FF=$(ECO_SIGNOFF_RUN)/parasitics/FF.spef \
    FOUR_STATE_FILES="$(ECO_RTL) $(wildcard tb/models/*.sv) tests/four_state/reset_x_tb.sv"
ECO_RTL = $(shell $(FLOW_PYTHON) -c "import json; print(' '.join(json.load(open('$(ECO)/design.json'))['files']))" \
    2>/dev/null)
ECO_AS_BUILT := $(addprefix -o ,$(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.spef $(ECO)/final.sum)

eco-checks: $(ECO)/final.gds $(ECO)/rtl.f $(ECO)/added.txt $(ECO_EXCEPTIONS)/compare.txt $(ECO_COMPARE)/compare.txt \
    $(ECO_COMPARE)/record.txt
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(ECO_AS_BUILT) own-checks

eco-checks-fail: $(ECO)/final.gds $(ECO)/rtl.f $(ECO)/tile_spoiled.txt $(SCAN_SIM)/broken/eco.txt $(ECO_EXCEPTIONS)/spoiled.txt \
    $(ECO)/spoiled/added.txt $(ECO_COMPARE)/spoiled.txt $(ECO_COMPARE)/record-spoiled.txt
	$(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(ECO_AS_BUILT) own-checks-fail

# TARGETS
.PHONY: eco-tree eco-synth eco-place eco-route eco-final eco-backend eco-picture scan-sim-eco scan-sim-eco-fail \
    signoff-eco eco-checks eco-checks-fail
eco-tree: $(ECO)/design.json
eco-synth: $(ECO)/synth.v
eco-place: $(ECO)/placed.odb
eco-route: $(ECO)/routed.odb
eco-final: $(ECO)/final.def
eco-backend: $(ECO)/final.gds
eco-picture: $(ECO)/final.png
	mkdir -p doc/pictures
	cp $< doc/pictures/mlse_top_eco.png
	cp $(ECO)/final_area.png doc/pictures/mlse_top_eco_south.png
scan-sim-eco: $(SCAN_SIM)/eco.txt
scan-sim-eco-fail: $(SCAN_SIM)/broken/eco.txt
