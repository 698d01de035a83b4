# Testbench runs under Poppy, the four-state simulator

POPPY := poppy
POPPY_BUILD := $(TB_BUILD)/poppy
POPPY_SEED ?= 1
POPPY_THREADS ?= 2

.PHONY: sim-poppy $(addprefix sim-poppy-,$(TB_RUNS))

# One run with the same plusargs as under Verilator
$(addprefix sim-poppy-,$(TB_RUNS)): sim-poppy-%: $(TB_BUILD)/files.f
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
sim-poppy: $(TB_BUILD)/files.f
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-poppy-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
