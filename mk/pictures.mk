# PLAIN PICTURES OF THE ROUTED LEVELS
# Outlines, names, cells, the top power straps and the pins, with no heat map. The widths keep
# the smallest memory's name whole and each picture under 1 MB.
PICTURES := $(FLOW_BUILD)/pictures
PICTURE_LIMIT := 1048576
PLAIN_WIDTH_mlse_tile ?= 700
PLAIN_WIDTH_mlse_top ?= 2800
doc/pictures/%_plain.png: THREADS := $(FLOW_THREADS)

# $(call plain_picture,DESIGN,DEF,BLOCK_LEFS)
define plain_picture
	@mkdir -p $(@D) $(PICTURES)
	IN=$(2) OUT=$(abspath $@) WIDTH=$(PLAIN_WIDTH_$(patsubst %_900,%,$(1))) BLOCK_LEFS="$(3)" LIB_FILES= \
	    $(OPENROAD_RUN) flow/picture_plain.tcl > $(PICTURES)/$(1)_plain.log 2>&1 || \
	    { tail $(PICTURES)/$(1)_plain.log; rm -f $@; exit 1; }
	@test -s $@ && test $$(stat -c %s $@) -lt $(PICTURE_LIMIT) || \
	    { echo "$@ is missing or not under $(PICTURE_LIMIT) bytes"; rm -f $@; exit 1; }
endef

doc/pictures/$(TILE_LEVEL)_plain.png: $(TILE)/final.def flow/picture_plain.tcl flow/kit.tcl
	$(call plain_picture,mlse_tile,$<,)

doc/pictures/$(TOP_LEVEL)_plain.png: $(TOP)/final.def $(TILE_ROUTED)/mlse_tile.lef flow/picture_plain.tcl flow/kit.tcl
	$(call plain_picture,mlse_top,$<,$(MEMORY_LEFS) $(TILE_ROUTED)/mlse_tile.lef)

.PHONY: pictures-plain
pictures-plain: doc/pictures/$(TILE_LEVEL)_plain.png doc/pictures/$(TOP_LEVEL)_plain.png

# STATIC DROP MAPS
# The worst drop in each bin of the die, per rail, from the node voltages of each level's sign-off
# run; the scale runs from no drop to the run's worst. flow/drop_map.py prints each map's scale.
DROP_BIN_mlse_tile := 1
DROP_BIN_mlse_top := 2
DROP_PIXELS_mlse_tile := 4
DROP_PIXELS_mlse_top := 2
DROP_VOLTS := 0.7
drop_rail_VDD := power
drop_rail_VSS := ground

# $(call drop_map_rule,DESIGN,NET)
define drop_map_rule
doc/pictures/$(1)_drop_$(2).png: $(SIGNOFF_BUILD)/$(1)/ir/$(2).voltage.csv $(SIGNOFF_BUILD)/$(1)/layout/final.def flow/drop_map.py
	@mkdir -p $$(@D) $(PICTURES)
	$(PYTHON) flow/drop_map.py --csv $$< --rail $(drop_rail_$(2)) --volts $(DROP_VOLTS) \
	    --def $(SIGNOFF_BUILD)/$(1)/layout/final.def --bin $(DROP_BIN_$(patsubst %_900,%,$(1))) --pixels $(DROP_PIXELS_$(patsubst %_900,%,$(1))) \
	    --out $$@ > $(PICTURES)/$(1)_drop_$(2).txt || { rm -f $$@; exit 1; }
	@cat $(PICTURES)/$(1)_drop_$(2).txt
endef
$(foreach design,$(TILE_LEVEL) $(TOP_LEVEL),$(foreach net,VDD VSS,$(eval $(call drop_map_rule,$(design),$(net)))))

.PHONY: drop-maps
drop-maps: $(foreach design,$(TILE_LEVEL) $(TOP_LEVEL),$(foreach net,VDD VSS,doc/pictures/$(design)_drop_$(net).png))
