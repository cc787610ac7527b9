# Options of laypnr's own for the back-end stages, which mk/backend.mk passes on.
# The tree builder spends skew on timing unless -max_skew bounds it.
CTS_OPTIONS_mlse_tile = -max_skew 25
CTS_OPTIONS_mlse_top = -max_skew 30

# Commands of laypnr's own, sourced by each back-end stage once the design is read.
PNR_HOOKS = tools/pnr_hooks.tcl

# The repairs of both levels count switching neighbours ($(COUPLING_HOOK), tools.mk), and each
# stage ends that before it writes its database.
PNR_CLOSE_HOOKS = tools/coupling_off.tcl
