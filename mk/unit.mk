# Unit tests of the shared building blocks (rtl/common) and of the project's SRAM and clock-gate models
# (tb/models). Included by the top Makefile after tools/tools.mk, which names the simulators.
#
#   make unit             two-state runs (as the sign-off bench builds them) and the check that a conflict fails
#   make unit-four-state  the same benches in the four-state simulator, where unknown values stay unknown

UNIT_DIR ?= build/unit

UNIT_SRAM_FILES = \
	rtl/common/mlse_sram_256x128.sv \
	rtl/common/mlse_sram_256x64.sv \
	rtl/common/mlse_sram_64x256.sv \
	rtl/common/mlse_sram_128x64.sv \
	tb/models/fakeram_256x128.sv \
	tb/models/fakeram_256x64.sv \
	tb/models/fakeram7_64x256.sv \
	tb/models/fakeram7_128x64.sv \
	tests/unit/sram_unit_check.sv \
	tests/unit/sram_model_tb.sv

UNIT_CELL_FILES = \
	rtl/common/mlse_clock_gate.sv \
	rtl/common/mlse_sync.sv \
	rtl/common/mlse_reset_sync.sv \
	tb/models/ICGx1_ASAP7_75t_L.sv \
	tests/unit/common_cells_tb.sv

.PHONY: unit unit-sram unit-sram-conflict unit-cells unit-four-state

unit: unit-sram unit-sram-conflict unit-cells

$(UNIT_DIR)/sram/Vsram_model_tb: $(UNIT_SRAM_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_BIN_FLAGS) --top-module sram_model_tb --Mdir $(@D) $(UNIT_SRAM_FILES) > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; false)

$(UNIT_DIR)/cells/Vcommon_cells_tb: $(UNIT_CELL_FILES)
	rm -rf $(@D)
	mkdir -p $(@D)
	$(VERILATOR) $(VERILATOR_BIN_FLAGS) --top-module common_cells_tb --Mdir $(@D) $(UNIT_CELL_FILES) > $(@D).build.log 2>&1 || (tail -30 $(@D).build.log; false)

# Two random start states of registers and memory contents.
unit-sram: $(UNIT_DIR)/sram/Vsram_model_tb
	$< +verilator+rand+reset+2 +verilator+seed+1
	$< +verilator+rand+reset+2 +verilator+seed+2

# A requester conflict at the 256x128 wrapper in cycle 3 must stop the run at the wrapper's assertion.
unit-sram-conflict: $(UNIT_DIR)/sram/Vsram_model_tb
	@if $< +conflict_at=3 > $(UNIT_DIR)/sram_conflict.log 2>&1; then \
		cat $(UNIT_DIR)/sram_conflict.log; \
		echo "FAIL: a conflict did not stop the run"; \
		exit 1; \
	fi
	@grep -q 'a_no_conflict' $(UNIT_DIR)/sram_conflict.log || (cat $(UNIT_DIR)/sram_conflict.log; echo "FAIL: the run stopped, but not at the conflict assertion"; exit 1)
	@echo "conflict check: the wrapper's assertion stopped the run, as it must"

unit-cells: $(UNIT_DIR)/cells/Vcommon_cells_tb
	$< +verilator+rand+reset+2 +verilator+seed+1

unit-four-state:
	$(SIM_RUN) --top sram_model_tb $(UNIT_SRAM_FILES)
	@if $(SIM_RUN) --top sram_model_tb $(UNIT_SRAM_FILES) +conflict_at=3 > $(UNIT_DIR)/sram_conflict_four_state.log 2>&1; then \
		cat $(UNIT_DIR)/sram_conflict_four_state.log; \
		echo "FAIL: a conflict did not fail the four-state run"; \
		exit 1; \
	fi
	@echo "conflict check (four-state): the wrapper's assertion failed the run, as it must"
	$(SIM_RUN) --top common_cells_tb $(UNIT_CELL_FILES)
