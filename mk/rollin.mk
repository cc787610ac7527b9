# ROLL-IN OF THE TARGET FREEZE
# Release 1.2.1 made the target freeze as two patches applied to a copy of the sources. Release 1.3
# carries them in rtl/, tb/, model/ and tests/. This checks release 1.3's sources, taken from its
# commit, against release 1.2.1's patched copy, built as that release built it, from its own
# commit, file by file; it must fail on a copy of those sources with one file changed. Release 1.4
# changes the RTL and the bench on purpose, so the working tree is no longer the roll-in.
ROLLIN := $(FLOW_BUILD)/rollin
ROLLIN_COMMIT := 3add435
ROLLIN_TREE := 6cd34e6
ROLLIN_NEW :=
rollin_compare = $(FLOW_PYTHON) flow/rollin_compare.py --copy $(ROLLIN)/copy --release $(ROLLIN)/release \
    $(addprefix --new ,$(ROLLIN_NEW))

$(ROLLIN)/copy.json:
	rm -rf $(ROLLIN)/release $(ROLLIN)/copy
	mkdir -p $(ROLLIN)/release
	git archive $(ROLLIN_COMMIT) | tar -x -C $(ROLLIN)/release
	cd $(ROLLIN)/release && $(FLOW_PYTHON) flow/eco_tree.py --out ../copy --design ../copy.json eco/*.patch \
	    > ../copy.log || { cat ../copy.log; exit 1; }
	rm -rf $(ROLLIN)/tree
	mkdir -p $(ROLLIN)/tree
	git archive $(ROLLIN_TREE) | tar -x -C $(ROLLIN)/tree

$(ROLLIN)/compare.txt: $(ROLLIN)/copy.json flow/rollin_compare.py FORCE
	$(rollin_compare) --tree $(ROLLIN)/tree > $@.new || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(ROLLIN)/spoiled.txt: $(ROLLIN)/copy.json flow/rollin_compare.py FORCE
	rm -rf $(ROLLIN)/spoiled
	mkdir -p $(ROLLIN)/spoiled
	cp -r $(addprefix $(ROLLIN)/tree/,rtl tb model tests design.json) $(ROLLIN)/spoiled/
	echo "// changed" >> $(ROLLIN)/spoiled/rtl/top/mlse_south.sv
	@if $(rollin_compare) --tree $(ROLLIN)/spoiled > $@.log 2>&1; then \
	    cat $@.log; echo "the roll-in compare passed a changed file"; exit 1; fi
	@grep -m1 'FAIL: rtl/top/mlse_south.sv: differs' $@.log | tee $@ || { cat $@.log; exit 1; }

.PHONY: rollin-check rollin-check-fail
rollin-check: $(ROLLIN)/compare.txt
rollin-check-fail: $(ROLLIN)/spoiled.txt
