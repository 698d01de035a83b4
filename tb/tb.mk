# Testbench runs

TB_BUILD := build/tb
TB_TOP := aff_tb
TB_BENCH := $(addprefix $(BENCH_SRC)/,model/aff_ref_model.sv tb/aff_tb_link.sv tb/aff_tb_sink.sv tb/aff_tb_apb.sv \
  tb/aff_tb_checker.sv tb/aff_tb.sv)
TB_RTL := $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/*.sv)) sim/macros/fakeram7_64x256.sv
TB_CELLS := $(TB_BUILD)/kit_cells.v
TB_CELL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
TB_PERIOD := 0.8888
TB_JOBS ?= 4
TB_BIN := $(TB_BUILD)/obj/V$(TB_TOP)

# Runs and their plusargs, in the order of the run list of the design
TB_RUNS := workload single streams16 streams24 streams32 stalls resets random_start control review errors shuffle
TB_ARGS_workload := +test=workload +seed=1
TB_ARGS_single := +test=single +seed=2 +limit_us=300
TB_ARGS_streams16 := +test=streams +window=16 +seed=3
TB_ARGS_streams24 := +test=streams +window=24 +seed=4
TB_ARGS_streams32 := +test=streams +window=32 +seed=5
TB_ARGS_stalls := +test=stalls +seed=6
TB_ARGS_resets := +test=resets +seed=7
TB_ARGS_random_start := +test=random_start +seed=8
TB_ARGS_control := +test=control +seed=9 +limit_us=1000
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

# Build a bench binary (arguments: file list, build folder)
define tb_verilate
	mkdir -p $(2)/logs
	verilator --binary --timing --top-module $(TB_TOP) -Wno-fatal -Wno-lint -Wno-style \
	  --timescale 1ns/1ps --x-assign unique --x-initial unique \
	  --build-jobs $(TB_JOBS) -CFLAGS -O1 --Mdir $(2)/obj -o V$(TB_TOP) \
	  -f $(1) > $(2)/logs/build.log 2>&1 \
	  || { tail -30 $(2)/logs/build.log; exit 1; }
endef

$(TB_BIN): $(TB_BUILD)/files.f
	$(call tb_verilate,$(TB_BUILD)/files.f,$(TB_BUILD))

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

# Clock gate checks
# The same runs with a checker bound onto every port and every clock gate. The checkers look
# inside the design, which the sign-off bench must not do, so they are no part of its runs
# or of its mutant count.
TB_GATES_BUILD := build/tb_gates
TB_GATES_CHECKS := $(BENCH_SRC)/tb/aff_tb_gates.sv
TB_GATES_BIN := $(TB_GATES_BUILD)/obj/V$(TB_TOP)
# Summary lines of a run, from four ports and twenty gates
TB_GATES_LINES := 24

.PHONY: sim-gates test-sim-gates $(addprefix sim-gates-,$(TB_RUNS))

$(TB_GATES_BUILD)/files.f: $(TB_CELLS) $(TB_RTL) $(TB_BENCH) $(TB_GATES_CHECKS) tb/tb.mk
	mkdir -p $(@D)
	printf '%s\n' $(TB_CELLS) $(TB_RTL) $(TB_BENCH) $(TB_GATES_CHECKS) > $@

$(TB_GATES_BIN): $(TB_GATES_BUILD)/files.f
	$(call tb_verilate,$(TB_GATES_BUILD)/files.f,$(TB_GATES_BUILD))

# Judge one run's log (argument: log)
define tb_gates_verdict
grep -qx 'BENCH PASS' $(1) && ! grep -q 'BENCH FAIL\|^GATES FAIL\|%Error' $(1) \
  && test $$(grep -c '^gates: ' $(1)) -eq $(TB_GATES_LINES)
endef

# One run; the lines of the four ports show how long each root gate was open
$(addprefix sim-gates-,$(TB_RUNS)): sim-gates-%: $(TB_GATES_BIN)
	@echo "run $*: $(TB_ARGS_$*)"
	@log=$(TB_GATES_BUILD)/logs/$*.log; \
	$(TB_GATES_BIN) $(TB_ARGS_$*) $(TB_EXTRA_$*) +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	grep -h '^GATES FAIL\|BENCH FAIL\|%Error' $$log | head -10; \
	grep -h '^gates: .*u_port_gates' $$log | sed 's/^gates: aff_tb\.dut\./  /'; \
	echo "  $$(grep '^gates: .*u_gate_edges' $$log | wc -l) clock gates, $$(grep '^gates: .*u_gate_edges' $$log | grep -cv ' 0 faults$$') with faults"; \
	if $(call tb_gates_verdict,$$log); then echo "run $*: PASS"; else echo "run $*: FAIL, see $$log"; exit 1; fi

# Every run, then a count and the verdict
sim-gates: $(TB_GATES_BIN)
	@passed=0; failed=0; \
	for run in $(TB_RUNS); do \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) sim-gates-$$run; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	if [ $$failed -eq 0 ]; then echo "sim-gates: PASS"; else echo "sim-gates: FAIL"; exit 1; fi

# Bad copies of the RTL, each of which must fail the single run on its own line. The
# last one is caught by the SRAM model's check.
TB_GATES_CASES := root_open bank_open test_enable
TB_GATES_FILE_root_open := aff_port.sv
TB_GATES_EDIT_root_open := s/port_clk_enable = link_en_q/port_clk_enable = 1'b1/
TB_GATES_EXPECT_root_open := ^GATES FAIL .*root gate open while the port is idle
TB_GATES_FILE_bank_open := aff_port_launch.sv
TB_GATES_EDIT_bank_open := s/<= write_bank\[bank\] || read_bank\[bank\];/<= (bank == 3) || write_bank[bank] || read_bank[bank];/
TB_GATES_EXPECT_bank_open := ^GATES FAIL .*bank 3 clock in an SRAM cycle with no read or write
TB_GATES_FILE_test_enable := lib/aff_clock_gate.sv
TB_GATES_EDIT_test_enable := s/\.SE *(test_enable)/.SE   (1'b1)/
TB_GATES_EXPECT_test_enable := clock edge with ce_in low

$(TB_GATES_BUILD)/bad/%/files.f: $(TB_CELLS) $(TB_RTL) $(TB_BENCH) $(TB_GATES_CHECKS) tb/tb.mk
	@echo "copy of the RTL with $(TB_GATES_FILE_$*) edited: $(TB_GATES_EDIT_$*)"
	@rm -rf $(@D)/rtl
	@mkdir -p $(@D)/rtl/lib
	@cp rtl/*.sv $(@D)/rtl
	@cp rtl/lib/*.sv $(@D)/rtl/lib
	@sed -i -e "$(TB_GATES_EDIT_$*)" $(@D)/rtl/$(TB_GATES_FILE_$*)
	@! cmp -s rtl/$(TB_GATES_FILE_$*) $(@D)/rtl/$(TB_GATES_FILE_$*) || { echo "the edit changed nothing"; exit 1; }
	@printf '%s\n' $(TB_CELLS) $(subst rtl/,$(@D)/rtl/,$(filter rtl/%,$(TB_RTL))) $(filter-out rtl/%,$(TB_RTL)) \
	  $(TB_BENCH) $(TB_GATES_CHECKS) > $@

# Keep each copy's file list, which make would otherwise delete as an intermediate
.SECONDARY: $(foreach case,$(TB_GATES_CASES),$(TB_GATES_BUILD)/bad/$(case)/files.f)

$(TB_GATES_BUILD)/bad/%/obj/V$(TB_TOP): $(TB_GATES_BUILD)/bad/%/files.f
	$(call tb_verilate,$<,$(TB_GATES_BUILD)/bad/$*)

test-sim-gates: $(foreach case,$(TB_GATES_CASES),$(TB_GATES_BUILD)/bad/$(case)/obj/V$(TB_TOP))
	@failed=0; \
	for case in $(TB_GATES_CASES); do \
	  echo "== $$case: expected to fail"; \
	  log=$(TB_GATES_BUILD)/bad/$$case/logs/single.log; \
	  $(TB_GATES_BUILD)/bad/$$case/obj/V$(TB_TOP) $(TB_ARGS_single) +period_ns=$(TB_PERIOD) > $$log 2>&1; \
	  case $$case in \
	    root_open) expect='$(TB_GATES_EXPECT_root_open)';; \
	    bank_open) expect='$(TB_GATES_EXPECT_bank_open)';; \
	    test_enable) expect='$(TB_GATES_EXPECT_test_enable)';; \
	  esac; \
	  grep -h "$$expect" $$log | head -3; \
	  if $(call tb_gates_verdict,$$log); then \
	    echo "== $$case passed a bad copy: FAILED"; failed=1; \
	  elif grep -q "$$expect" $$log; then \
	    echo "== $$case failed as expected"; \
	  else \
	    echo "== $$case failed, but not on $$expect: FAILED"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "test-sim-gates: PASS"; else echo "test-sim-gates: FAIL"; exit 1; fi
