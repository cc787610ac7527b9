# TILE UNCHANGED
# Release 1.2 changes the top only. The tile must stay as release 1.1 left it: its build files
# across the ECO stage, its hand-off text views against the 1.1 manifest, and its GDS against a
# fresh build of the 1.1 tile, by layout XOR since the GDS carries its write time.
TILE_UNCHANGED := $(FLOW_BUILD)/tile_unchanged
TILE_SPOILED := $(TILE_UNCHANGED)/spoiled
TILE_RELEASE_COMMIT := f8e7899
TILE_RELEASE_SUMS := eco/tile-1.1.sha256
tile_unchanged = $(FLOW_PYTHON) flow/tile_unchanged.py

# BUILD FILES
# $(TILE_UNCHANGED)/tile.sha256 is the tile folder as it stands. The spoiled list has the sum of
# final.def altered and must fail the compare.
$(TILE_UNCHANGED)/tile.sha256: FORCE
	@mkdir -p $(@D)
	$(tile_unchanged) sums --tile $(TILE) --out $@

$(TILE_SPOILED)/tile.sha256: $(TILE_UNCHANGED)/tile.sha256
	@mkdir -p $(@D)
	sed '\#/final\.def$$#s/^[0-9a-f]\{8\}/00000000/' $< > $@
	@if cmp -s $< $@; then echo "no final.def sum to alter in $<"; exit 1; fi

$(TILE_SPOILED)/sums.txt: $(TILE_UNCHANGED)/tile.sha256 $(TILE_SPOILED)/tile.sha256 flow/tile_unchanged.py
	@if $(tile_unchanged) compare $(TILE_UNCHANGED)/tile.sha256 $(TILE_SPOILED)/tile.sha256 > $@.log 2>&1; then \
	    cat $@.log; echo "the sums compare passed a list with one sum altered"; exit 1; fi
	@grep -m1 FAIL $@.log | tee $@

# HAND-OFF TEXT VIEWS
# The tile's views are made by the hand-off's own rules from the layouts as they stand, never
# rebuilding them, and compared with the 1.1 sums. The GDS is compared by XOR below.
TILE_TEXT_VIEWS := $(filter-out gds:%,$(HANDOFF_VIEWS_mlse_tile))
tile_view_name = $(word 1,$(subst :, ,$(1)))
tile_view_file = $(HANDOFF)/mlse_tile/$(word 2,$(subst :, ,$(1)))
TILE_TEXT_FILES := $(foreach view,$(TILE_TEXT_VIEWS),$(call tile_view_file,$(view)))
TILE_VIEW_ARGUMENTS := $(foreach view,$(TILE_TEXT_VIEWS),--view $(call tile_view_name,$(view)):$(call tile_view_file,$(view)))

# The hand-off files are made by a make of their own: named here as prerequisites, they would
# bring the layouts up to date through HANDOFF_BACKEND first.
$(TILE_UNCHANGED)/views.made: FORCE
	@mkdir -p $(@D)
	$(MAKE) --no-print-directory HANDOFF_BACKEND= $(TILE_TEXT_FILES)
	@touch $@

$(TILE_UNCHANGED)/views.txt: $(TILE_UNCHANGED)/views.made $(TILE_RELEASE_SUMS) flow/tile_unchanged.py
	$(tile_unchanged) views $(TILE_RELEASE_SUMS) $(TILE_VIEW_ARGUMENTS) > $@.log 2>&1 || { cat $@.log; exit 1; }
	@mv $@.log $@
	@cat $@

# One number of the TT view altered.
$(TILE_SPOILED)/mlse_tile_TT.lib: $(TILE_UNCHANGED)/views.made
	@mkdir -p $(@D)
	sed '0,/^\( *area : \)[0-9.]*/s//\11.0/' $(HANDOFF)/mlse_tile/mlse_tile_TT.lib > $@
	@if cmp -s $(HANDOFF)/mlse_tile/mlse_tile_TT.lib $@; then echo "no area to alter in the TT view"; exit 1; fi

$(TILE_SPOILED)/views.txt: $(TILE_RELEASE_SUMS) $(TILE_SPOILED)/mlse_tile_TT.lib flow/tile_unchanged.py
	@if $(tile_unchanged) views $(TILE_RELEASE_SUMS) \
	    $(subst lib_TT:$(HANDOFF)/mlse_tile/mlse_tile_TT.lib,lib_TT:$(TILE_SPOILED)/mlse_tile_TT.lib,$(TILE_VIEW_ARGUMENTS)) \
	    > $@.log 2>&1; then \
	    cat $@.log; echo "the view compare passed an altered TT view"; exit 1; fi
	@grep -m1 FAIL $@.log | tee $@

# RELEASE 1.1 TILE GDS
# The 1.1 sources are unpacked from the release commit and built by their own makefile, with the
# build folder given in full since that makefile runs from the unpacked tree.
TILE_RELEASE := $(FLOW_BUILD)/release-1.1
TILE_RELEASE_GDS := $(TILE_RELEASE)/build/mlse_tile/final.gds

$(TILE_RELEASE)/src/Makefile:
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive $(TILE_RELEASE_COMMIT) | tar -x -C $(@D)
	git rev-parse $(TILE_RELEASE_COMMIT) > $(TILE_RELEASE)/commit

$(TILE_RELEASE_GDS): $(TILE_RELEASE)/src/Makefile
	@start=$$(date +%s); \
	$(MAKE) -C $(TILE_RELEASE)/src --no-print-directory FLOW_BUILD=$(abspath $(TILE_RELEASE)/build) tile-gds \
	    > $(TILE_RELEASE)/tile-gds.log 2>&1 || { tail -30 $(TILE_RELEASE)/tile-gds.log; exit 1; }; \
	echo "release 1.1 tile built in $$(( $$(date +%s) - start )) s" | tee $(TILE_RELEASE)/time.txt

# GDS XOR
tile_xor = $(FLOW_PYTHON) flow/tile_xor.py xor $(1) $(TILE_RELEASE_GDS) --top mlse_tile --threads $(FLOW_THREADS) -o $(2)

# The tile's GDS is named in the recipes only, never as a prerequisite: as a target of the back
# end it would be streamed again whenever a script is newer than it.
$(TILE_UNCHANGED)/gds.txt: $(TILE_RELEASE_GDS) flow/tile_xor.py FORCE
	@mkdir -p $(@D)
	@start=$$(date +%s); \
	$(call tile_xor,$(TILE)/final.gds,$@.new) > $@.log 2>&1 || { cat $@.log; exit 1; }; \
	echo "xor $$(( $$(date +%s) - start )) s" >> $@.new
	@mv $@.new $@
	@cat $@

# One M4 wire of the tile's own moved up by 0.2 um.
$(TILE_SPOILED)/mlse_tile.gds: flow/tile_xor.py FORCE
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/tile_xor.py spoil $(TILE)/final.gds $@ --top mlse_tile --move 40/0 --shift 0.2

$(TILE_SPOILED)/gds.txt: $(TILE_SPOILED)/mlse_tile.gds $(TILE_RELEASE_GDS) flow/tile_xor.py
	@if $(call tile_xor,$<,$@) > $@.log 2>&1; then \
	    cat $@; echo "the XOR passed a GDS with one M4 wire moved"; exit 1; fi
	@grep FAIL $@

# TARGETS
.PHONY: tile-unchanged-sums tile-release-sums tile-release-gds tile-unchanged-views tile-unchanged-gds tile-unchanged-fail
tile-unchanged-sums: $(TILE_UNCHANGED)/tile.sha256
tile-release-sums:
	$(tile_unchanged) release runs/handoff-manifest.rst --commit $(TILE_RELEASE_COMMIT) --out $(TILE_RELEASE_SUMS)
tile-release-gds: $(TILE_RELEASE_GDS)
tile-unchanged-views: $(TILE_UNCHANGED)/views.txt
tile-unchanged-gds: $(TILE_UNCHANGED)/gds.txt
tile-unchanged-fail: $(TILE_SPOILED)/sums.txt $(TILE_SPOILED)/views.txt $(TILE_SPOILED)/gds.txt
	@echo "every spoiled tile input failed its check"
