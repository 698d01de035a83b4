# Testbench runs

TB_BUILD := build/tb
TB_TOP := aff_tb
TB_BENCH := model/aff_ref_model.sv tb/aff_tb_link.sv tb/aff_tb_sink.sv tb/aff_tb_apb.sv tb/aff_tb_checker.sv tb/aff_tb.sv
TB_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/*.sv)) sim/macros/fakeram7_64x256.sv
TB_CELLS := $(TB_BUILD)/kit_cells.v
TB_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_PERIOD := 0.8888
TB_JOBS ?= 4
TB_BIN := $(TB_BUILD)/obj/V$(TB_TOP)

# Runs and their plusargs, in the order of the run list of the design
TB_RUNS := workload single streams16 streams24 streams32 stalls resets random_start control review errors shuffle
TB_ARGS_workload := +test=workload +seed=1
TB_ARGS_single := +test=single +seed=2
TB_ARGS_streams16 := +test=streams +window=16 +seed=3
TB_ARGS_streams24 := +test=streams +window=24 +seed=4
TB_ARGS_streams32 := +test=streams +window=32 +seed=5
TB_ARGS_stalls := +test=stalls +seed=6
TB_ARGS_resets := +test=resets +seed=7
TB_ARGS_random_start := +test=random_start +seed=8
TB_ARGS_control := +test=control +seed=9
TB_ARGS_review := +test=review +seed=10
TB_ARGS_errors := +test=errors +seed=11
TB_ARGS_shuffle := +test=shuffle +seed=12

# The random start also randomizes every register of the design
TB_EXTRA_random_start := +verilator+rand+reset+2 +verilator+seed+8

.PHONY: sim sim-build sim-starts $(addprefix sim-,$(TB_RUNS))

# Copy the two kit cells of the RTL from the PDK models, renamed to the L flavour
$(TB_CELLS): | $(TB_BUILD)
	printf '`timescale 1ns / 1ps\n' > $@
	awk '/^`ifdef _udp_def_altos_latch_$$/ {p = 1} p {print} p && /^`endif/ {exit}' \
	  $(TB_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $@
	awk '/^module ICGx1_ASAP7_75t_R / {p = 1} p {print} /^endmodule/ {p = 0}' \
	  $(TB_CELL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v >> $@
	awk '/^module BUFx12f_ASAP7_75t_R / {p = 1} p {print} /^endmodule/ {p = 0}' \
	  $(TB_CELL_DIR)/asap7sc7p5t_INVBUF_RVT_TT_201020.v >> $@
	sed -i 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $@

$(TB_BUILD):
	mkdir -p $@/logs

$(TB_BUILD)/files.f: $(TB_CELLS) $(TB_RTL) $(TB_BENCH) tb/tb.mk
	printf '%s\n' $(TB_CELLS) $(TB_RTL) $(TB_BENCH) > $@

$(TB_BIN): $(TB_BUILD)/files.f
	mkdir -p $(TB_BUILD)/logs
	verilator --binary --timing --top-module $(TB_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  --build-jobs $(TB_JOBS) -CFLAGS -O1 --Mdir $(TB_BUILD)/obj -o V$(TB_TOP) \
	  -f $(TB_BUILD)/files.f > $(TB_BUILD)/logs/build.log 2>&1 \
	  || { tail -30 $(TB_BUILD)/logs/build.log; exit 1; }

sim-build: $(TB_BIN)

# One run; it passes when its last line is BENCH PASS and no line says BENCH FAIL
$(addprefix sim-,$(TB_RUNS)): sim-%: $(TB_BIN)
	@echo "run $*: $(TB_ARGS_$*)"
	@start=$$(date +%s.%N); \
	$(TB_BIN) $(TB_ARGS_$*) $(TB_EXTRA_$*) +period_ns=$(TB_PERIOD) > $(TB_BUILD)/logs/$*.log 2>&1; \
	end=$$(date +%s.%N); \
	grep -h '^FIGURE\|BENCH FAIL' $(TB_BUILD)/logs/$*.log | head -20; \
	last=$$(grep -v '^- \|^$$' $(TB_BUILD)/logs/$*.log | tail -1); \
	printf 'run %s: %s in %.1f s\n' $* "$$last" $$(echo "$$end - $$start" | bc); \
	test "$$last" = "BENCH PASS" && ! grep -q 'BENCH FAIL' $(TB_BUILD)/logs/$*.log

# Every run, then a count of passes and failures
sim: $(TB_BIN)
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Every run again from three random register states and from all ones
sim-starts: $(TB_BIN)
	@passed=0; failed=0; \
	for start in 1 2 3 ones; do \
	  if [ $$start = ones ]; then state="+verilator+rand+reset+1"; \
	  else state="+verilator+rand+reset+2 +verilator+seed+$$start"; fi; \
	  $(foreach run,$(TB_RUNS),\
	  log=$(TB_BUILD)/logs/$(run)-start$$start.log; \
	  $(TB_BIN) $(TB_ARGS_$(run)) $$state +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  if grep -v '^- \|^$$' $$log | tail -1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $$log; then \
	    passed=$$((passed + 1)); \
	  else \
	    failed=$$((failed + 1)); echo "run $(run) from start $$start failed, see $$log"; \
	  fi;) \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
