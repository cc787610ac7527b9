# Names of the tools and their fixed options. The rest of the Makefile speaks of $(SYNTH), $(PNR) and so on,
# and of the recipes below, and names no tool itself.

THREADS ?= 8

SYNTH    = gatesyn
PNR      = laypnr
SIM      = poppy
EQUIV    = eqcheck
OPENROAD = openroad
STA      = sta
VERILATOR ?= verilator
KLAYOUT  ?= klayout

# ASAP7 slow-corner Liberty for synthesis: RVT first (the first file sets the units), then LVT and SLVT,
# or the thresholds that SYNTH_VTS names, then the four SRAM macros.
ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_VTS     = $(or $(SYNTH_VTS),RVT LVT SLVT)
asap7_libs    = $(foreach vt,$(1), \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
                  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
                $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256 fakeram7_128x64, \
                  $(ASAP7_LIB_DIR)/$(macro).lib)
SYNTH_LIBS    = $(call asap7_libs,$(ASAP7_VTS))

# The layout's repairs may take every threshold, so the equivalence check reads all three.
EQUIV_LIBS    = $(call asap7_libs,RVT LVT SLVT)

# Synthesis. The script reads everything from the environment; tools/synth.tcl lists the variables.
# $(call synthesize,TOP,FILE_LIST,SDC,NETLIST,STAGES_DIR) writes NETLIST, its reports beside it and, if
# STAGES_DIR is given, the inner stages that the equivalence check needs. The log is NETLIST.log.
# Extra settings pass as variables of the call's environment: PARAMS, ENGINES, KEEP, DONT_USE, EFFORT.
SYNTH_SCRIPT = tools/synth.tcl
synthesize = mkdir -p $(dir $(4)) && \
	TOP=$(1) FILES=$(2) SDC=$(3) OUT=$(4) STAGES=$(5) LIBS="$(strip $(SYNTH_LIBS))" THREADS=$(THREADS) \
	$(SYNTH) $(SYNTH_SCRIPT) > $(4).log 2>&1 || (tail -30 $(4).log; false)

# Equivalence of a netlist with its RTL. WORK_DIR is emptied; its real path is used.
# $(call equivalence,WORK_DIR,TOP,FILE_LIST,NETLIST,STAGES_DIR,CLOCKS,CONSTANTS,REMOVE_PORTS)
EQUIV_SCRIPT = tools/equiv.sh
equivalence = LIBS="$(strip $(EQUIV_LIBS))" CLOCKS="$(or $(6),clk)" CONSTANTS="$(7)" REMOVE_PORTS="$(8)" \
	THREADS=$(THREADS) $(EQUIV_SCRIPT) $(1) $(2) $(3) $(4) $(5)

# Four-state simulation: compiles and runs at once; exits 1 on $error, $fatal or a failed assertion.
# $(SIM_RUN) --top TB FILES.. [+plusargs]
SIM_RUN = $(SIM) sim --timescale 1ns/1ps --threads $(THREADS)

# Two-state simulation as the sign-off bench step builds it (Verilator), for the project's own unit tests.
VERILATOR_BIN_FLAGS = --binary --timing --assert --timescale 1ns/1ps --x-initial unique --x-assign unique \
	-Wno-fatal -Wno-lint -Wno-style -CFLAGS -O0 -j $(THREADS)

# Place and route, timing and pictures take OpenROAD's command line: $(PNR) -exit SCRIPT.tcl.
PNR_RUN      = $(PNR) -no_init -exit -threads $(THREADS)
OPENROAD_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit -threads $(THREADS)
STA_RUN      = $(STA) -no_init -exit

# Layer ranges for single nets (route_on_layers), which the planned trees of the top's placement use.
NET_LAYERS_HOOK = tools/net_layers.tcl

# The router's crosstalk terms for timing, sourced after the constraints and parasitics are read.
COUPLING_HOOK = tools/coupling.tcl
