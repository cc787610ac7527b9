# DRC WINDOWS
# The sign-off DRC judges a drawn sample of each die's windows, and --seed draws others. This lists
# how many distinct windows the given runs have judged in all. DRC_DRAWS_LEVEL holds LABEL=FOLDER
# of each run's drc folder, the sign-off run's own by default.
DRC_WINDOWS := $(FLOW_BUILD)/checks/drc_windows
DRC_DRAWS_mlse_tile ?= release=$(SIGNOFF_BUILD)/$(TILE_LEVEL)/drc
DRC_DRAWS_mlse_top ?= release=$(SIGNOFF_BUILD)/$(TOP_LEVEL)/drc
DRC_GRID_mlse_tile := --columns 9 --rows 9
DRC_GRID_mlse_top := --columns 56 --rows 28

$(DRC_WINDOWS)/%.txt: flow/drc_windows.py FORCE
	@mkdir -p $(@D)
	$(FLOW_PYTHON) flow/drc_windows.py $(DRC_GRID_$*) $(DRC_DRAWS_$*) > $@.new
	@mv $@.new $@
	@cat $@

.PHONY: drc-windows
drc-windows: $(DRC_WINDOWS)/mlse_tile.txt $(DRC_WINDOWS)/mlse_top.txt
