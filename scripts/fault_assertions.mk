# Fault tests of the bench's own checks: each damaged copy of the RTL must
# fail its run for its own reason, and the intact copy must pass the same runs

FAULT_ASSERTIONS_DIR := build/fault_assertions
FAULT_ASSERTIONS_CELLS := $(FAULT_ASSERTIONS_DIR)/cells/asap7_cells.v

$(FAULT_ASSERTIONS_CELLS): scripts/cell_models.py scripts/layout.py
	@mkdir -p $(dir $@)
	python3 scripts/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell $(addprefix --lef ,$(CHECK_CELL_LEFS)) --output $@

.PHONY: fault-assertions
fault-assertions: $(FAULT_ASSERTIONS_CELLS)
	python3 scripts/fault_assertions.py prepare --out $(FAULT_ASSERTIONS_DIR)/copies
	while read copy run plusargs; do \
	  echo "== $$copy $$run"; \
	  $(call run_bench_sim,-f $(FAULT_ASSERTIONS_DIR)/copies/$$copy/files.f $(FAULT_ASSERTIONS_CELLS),$$plusargs,$(FAULT_ASSERTIONS_DIR)/copies/$$copy/$$run); \
	done < $(FAULT_ASSERTIONS_DIR)/copies/runs.txt
	python3 scripts/fault_assertions.py judge --out $(FAULT_ASSERTIONS_DIR)/copies --error-line '$(BENCH_SIM_ERROR_LINE)' \
	  --failed-status $(BENCH_SIM_FAILED_STATUS) --timeout-status $(BENCH_SIM_TIMEOUT_STATUS)
