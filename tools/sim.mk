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
RESET_X_BUILD ?= $(TB_BUILD)/reset_x
RESET_X_STARTS ?= 0 1 2

.PHONY: check-reset-x-4state

check-reset-x-4state: $(TB_CELLS)
	@mkdir -p $(RESET_X_BUILD)
	@failed=0; \
	for start in $(RESET_X_STARTS); do \
	  echo "reset run $$start under $(POPPY)"; \
	  $(POPPY) sim $(RESET_X_SOURCES) $(RESET_X_BENCH) --top reset_x_tb --seed $(POPPY_SEED) --threads $(POPPY_THREADS) \
	    --timescale 1ns/1ps +start=$$start +shift_cycles=2000 > $(RESET_X_BUILD)/start$$start.log 2>&1 || failed=1; \
	  grep -h '^PASS\|^FAIL\|^FIGURE' $(RESET_X_BUILD)/start$$start.log; \
	  grep -q '^reset_x: every check passed' $(RESET_X_BUILD)/start$$start.log || failed=1; \
	done; \
	test $$failed -eq 0

# The same check on the routed netlists that the figure scripts read, and on a
# top netlist whose first credit register has lost its reset, which must fail
RESET_X_NETLIST_CELLS := $(CHECK_BUILD)/reset_x_4state/cells.v
RESET_X_NETLISTS = $(RESET_X_NETLIST_CELLS) $(CHECK_SRAM_MODEL) $(CHECK_DATA)/aff_port.v $(CHECK_DATA)/aff_release.v

.PHONY: check-reset-x-4state-netlists test-check-reset-x-4state

$(RESET_X_NETLIST_CELLS): scripts/checks/kit_cells.py
	@mkdir -p $(@D)
	@$(CHECK_PYTHON) scripts/checks/kit_cells.py --flavour L --flavour SL --out $@

check-reset-x-4state-netlists: check-data $(RESET_X_NETLIST_CELLS)
	@echo "== four-state reset simulation under $(POPPY) on $(CHECK_STAGE) netlists"
	@$(MAKE) --no-print-directory check-reset-x-4state RESET_X_BUILD=$(CHECK_BUILD)/reset_x_4state \
	  RESET_X_SOURCES="$(RESET_X_NETLISTS) $(CHECK_DATA)/mrigal_aff.v"

test-check-reset-x-4state: check-data $(RESET_X_NETLIST_CELLS)
	@mkdir -p $(CHECK_TEST)/reset_x_4state
	@$(CHECK_PYTHON) $(CHECK_CASES)/credit_reset_removed.py $(CHECK_DATA)/mrigal_aff.v $(CHECK_TEST)/reset_x_4state/mrigal_aff.v
	$(call check_expect_failure,four-state reset simulation under $(POPPY) without the credit register's reset,\
	  $(CHECK_TEST)/reset_x_4state/check.log,^FAIL reset_x/core_alone_from_power_up/core,\
	  $(MAKE) --no-print-directory check-reset-x-4state RESET_X_BUILD=$(CHECK_TEST)/reset_x_4state/run RESET_X_STARTS=1 \
	  RESET_X_SOURCES="$(RESET_X_NETLISTS) $(CHECK_TEST)/reset_x_4state/mrigal_aff.v")
