# REGISTER POWER
# The registers' power by unit and group, with their clock gates and activity, from the sign-off runs'
# instance power, activity and netlist. POWER_RUN names another sign-off folder, such as a release's.
SIGNOFF_BUILD ?= $(FLOW_BUILD)/signoff
POWER_RUN ?= $(SIGNOFF_BUILD)
REGISTER_POWER := $(FLOW_BUILD)/power
register_power = $(FLOW_PYTHON) flow/register_power.py --level $(1) --power $(POWER_RUN)/$(1)/power/instances.tsv \
    --netlist $(POWER_RUN)/$(1)/layout/final.v

# The report is rewritten on every call, because POWER_RUN may name another run with the same dates.
$(REGISTER_POWER)/%/registers.txt: flow/register_power.py FORCE
	@mkdir -p $(@D)
	$(call register_power,$*) --activity $(POWER_RUN)/$*/activity/activity.tcl --groups $(@D)/groups.tsv > $@.new \
	    || { cat $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

# SPOILED INPUTS
# The tile's activity cut off after its first 60,000 lines, so the loop that applies it is missing,
# and a copy that keeps the loop but drops every tenth figure, so some register pins have none.
$(REGISTER_POWER)/spoiled/short.tcl: FORCE
	@mkdir -p $(@D)
	head -n 60000 $(POWER_RUN)/mlse_tile/activity/activity.tcl > $@

$(REGISTER_POWER)/spoiled/thin.tcl: FORCE
	@mkdir -p $(@D)
	awk '!/^set / || NR % 10' $(POWER_RUN)/mlse_tile/activity/activity.tcl > $@

# $(call spoiled_rule,NAME,MESSAGE)
define spoiled_rule
$(REGISTER_POWER)/spoiled/$(1).txt: $(REGISTER_POWER)/spoiled/$(1).tcl flow/register_power.py
	@if $$(call register_power,mlse_tile) --activity $$< > $$@.log 2>&1; then \
	    tail -5 $$@.log; echo "register power passed a spoiled activity file ($(1))"; exit 1; fi
	@grep -m1 '$(2)' $$@.log | tee $$@
endef
$(eval $(call spoiled_rule,short,cut short))
$(eval $(call spoiled_rule,thin,no activity for))

.PHONY: register-power register-power-fail
register-power: $(REGISTER_POWER)/mlse_tile/registers.txt $(REGISTER_POWER)/mlse_top/registers.txt
register-power-fail: $(REGISTER_POWER)/spoiled/short.txt $(REGISTER_POWER)/spoiled/thin.txt
