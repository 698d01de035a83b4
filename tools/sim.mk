# Testbench runs under Poppy, the four-state simulator

POPPY := poppy
POPPY_BUILD := $(TB_BUILD)/poppy
POPPY_SEED ?= 1
POPPY_THREADS ?= 2

.PHONY: sim-4state $(addprefix sim-4state-,$(TB_RUNS))

# One run with the same plusargs as under Verilator
$(addprefix sim-4state-,$(TB_RUNS)): sim-4state-%: $(TB_BUILD)/files.f
	@mkdir -p $(POPPY_BUILD)
	@echo "run $* under $(POPPY): $(TB_ARGS_$*)"
	@start=$$(date +%s.%N); \
	$(POPPY) sim -f $(TB_BUILD)/files.f --top $(TB_TOP) --seed $(POPPY_SEED) --threads $(POPPY_THREADS) --timescale 1ns/1ps \
	  $(TB_ARGS_$*) +period_ns=$(TB_PERIOD) > $(POPPY_BUILD)/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	grep -h '^FIGURE\|BENCH FAIL' $(POPPY_BUILD)/$*.log | head -20; \
	last=$$(grep -v '^$$' $(POPPY_BUILD)/$*.log | tail -1); \
	printf 'run %s: %s in %.1f s\n' $* "$$last" $$(echo "$$end - $$start" | bc); \
	test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(POPPY_BUILD)/$*.log

# Every run, then a count of passes and failures
sim-4state: $(TB_BUILD)/files.f
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-4state-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Four-state reset check of the check scripts, on the RTL unless netlists are given
RESET_X_BENCH := scripts/checks/reset_x_tb.sv
RESET_X_SOURCES ?= $(TB_CELLS) $(TB_RTL)
RESET_X_BUILD := $(TB_BUILD)/reset_x

.PHONY: check-reset-x-4state

check-reset-x-4state: $(TB_CELLS)
	@mkdir -p $(RESET_X_BUILD)
	@failed=0; \
	for start in 0 1 2; do \
	  echo "reset run $$start under $(POPPY)"; \
	  $(POPPY) sim $(RESET_X_SOURCES) $(RESET_X_BENCH) --top reset_x_tb --seed $(POPPY_SEED) --threads $(POPPY_THREADS) \
	    --timescale 1ns/1ps +start=$$start +shift_cycles=2000 > $(RESET_X_BUILD)/start$$start.log 2>&1 || failed=1; \
	  grep -h '^PASS\|^FAIL\|^FIGURE' $(RESET_X_BUILD)/start$$start.log; \
	  grep -q '^reset_x: every check passed' $(RESET_X_BUILD)/start$$start.log || failed=1; \
	done; \
	test $$failed -eq 0
