# Release 1.2: link flit counters, as an ECO on the released top

ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SIGNOFF := signoff/mrigal_aff_eco.toml
ECO_BENCH_JOBS ?= $(CI_JOBS)

.PHONY: eco-sources eco-bench

# Copy the frozen sources and apply every patch of eco/ to the copy, so that the
# frozen RTL, bench and model stay as the lock holds them. The copy is replaced
# only when its content changes, so that runs reading it are not disturbed.
eco-sources:
	@rm -rf $(ECO_SRC).new
	@mkdir -p $(ECO_SRC).new
	@cp -r rtl tb model sim $(ECO_SRC).new/
	@for patch in $(ECO_PATCHES); do \
	  echo "== applying $$patch to $(ECO_SRC)"; \
	  patch -s -d $(ECO_SRC).new -p1 < $$patch || exit 1; \
	done
	@if diff -r -q $(ECO_SRC).new $(ECO_SRC) > /dev/null 2>&1; then \
	  rm -rf $(ECO_SRC).new; \
	else \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); \
	fi

# Sign-off groups that need only the sources, on the patched copy
eco-bench: eco-sources
	@echo "== signoff lock, design, bench: patched copy"
	$(SIGNOFF) run $(ECO_SIGNOFF) --only lock,design,bench -j $(ECO_BENCH_JOBS) --out build/signoff/mrigal_aff_eco.bench

# The ECO's build folder beside the frozen top's
ECO_FLOW := $(FLOW_BUILD)/mrigal_aff_eco
ECO_RTL = $(addprefix $(ECO_SRC)/,$(FLOW_RTL_mrigal_aff))
eco_env = env FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_LEVEL=mrigal_aff FLOW_OUT=$(ECO_FLOW) \
  FLOW_SDC=$(FLOW_SDC_mrigal_aff) FLOW_THREADS=$(FLOW_THREADS)

.PHONY: synth-eco

# Synthesis of the patched top, with the frozen top's script and constraints
synth-eco: eco-sources
	@$(FLOW_STAGE) mrigal_aff_eco/synth $(ECO_FLOW)/synth.stamp $(ECO_FLOW)/logs/synth.log \
	  "$(SYNTH_INPUTS) flow/common/platform.tcl $(ECO_RTL) $(FLOW_SDC_mrigal_aff)" \
	  "$(ECO_FLOW)/synth.v" \
	  $(eco_env) FLOW_RTL="$(ECO_RTL)" FLOW_BLACKBOX="$(FLOW_BLACKBOX_mrigal_aff)" \
	  FLOW_SDC_DIR=$(SYNTH_SDC_DIR) $(SYNTH_RUN)
	@grep -h "cells\|area\|slack" $(ECO_FLOW)/synth_results.rpt | head -n 12

# Cell views that the edit list reads
ECO_CELL_LEFS := $(foreach tag,L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
ECO_CELL_LIBS := $(foreach vt,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_*.lib*))
ECO_TCL := $(FLOW_COMMON_TCL) flow/common/grid.tcl flow/common/report.tcl flow/common/scan.tcl \
  flow/mrigal_aff/setup.tcl flow/mrigal_aff/eco_flits.tcl flow/mrigal_aff/eco_procs.tcl

.PHONY: eco-cones eco-flits gds-eco views-eco

# The cones of new and changed registers, against the released top's netlist
eco-cones: synth-eco final-mrigal_aff
	@$(FLOW_STAGE) mrigal_aff_eco/cones $(ECO_FLOW)/cones.stamp $(ECO_FLOW)/logs/cones.log \
	  "scripts/eco_cones.py $(ECO_FLOW)/synth.v $(FLOW_BUILD)/mrigal_aff/final.v" \
	  "$(ECO_FLOW)/edits.txt" \
	  python3 scripts/eco_cones.py --patched $(ECO_FLOW)/synth.v \
	  --database-netlist $(FLOW_BUILD)/mrigal_aff/final.v --lef $(ECO_CELL_LEFS) \
	  --partition-lef $(FLOW_BLOCK_LEFS_mrigal_aff) --lib $(ECO_CELL_LIBS) --out $(ECO_FLOW)/edits.txt
	@grep "^eco_cones: [0-9]" $(ECO_FLOW)/logs/cones.log

# The ECO on the released top's routed database, written beside it
eco-flits: eco-cones
	@$(FLOW_STAGE) mrigal_aff_eco/eco $(ECO_FLOW)/eco.stamp $(ECO_FLOW)/logs/eco.log \
	  "$(FLOW_BUILD)/mrigal_aff/final.odb $(ECO_FLOW)/edits.txt $(FLOW_SDC_mrigal_aff) $(ECO_TCL) $(FLOW_BLOCK_VIEWS)" \
	  "$(ECO_FLOW)/eco.odb $(ECO_FLOW)/eco.def $(ECO_FLOW)/eco.v" \
	  $(eco_env) FLOW_START=$(FLOW_BUILD)/mrigal_aff/final.odb FLOW_EDITS=$(ECO_FLOW)/edits.txt \
	  $(PNR_RUN) flow/mrigal_aff/eco_flits.tcl
	@cat $(ECO_FLOW)/figures_eco.txt

# Proof that each flit count adds its registered notice modulo 2^32 and that the core
# reset clears it, on the patched control block
FLITS_WRAP = FLITS_WRAP_RTL=$(ECO_SRC)/rtl yosys -q -c scripts/checks/flits_wrap.tcl

.PHONY: check-flits-wrap test-check-flits-wrap

check-flits-wrap: eco-sources
	@echo "== flit count proof: patched aff_top_control"
	@$(FLITS_WRAP)

# Run the proof on two broken copies, each of which must fail on its own line: bit 24 of
# link 2 held at 0 loses the carry into the top byte, bit 31 of link 0 held at 1 never wraps
test-check-flits-wrap: eco-sources
	@echo "== flit count proof: broken copies, each must fail"
	@status=0; \
	for case in "88:0:link 2, count plus notice" "31:1:link 0, 32'hffffffff plus 1 is 0"; do \
	  bit=$${case%%:*}; rest=$${case#*:}; value=$${rest%%:*}; expected=$${rest#*:}; \
	  report=$$(FLITS_WRAP_BREAK=$$bit:$$value $(FLITS_WRAP) 2>&1); result=$$?; \
	  if [ $$result -eq 0 ]; then \
	    echo "FAIL test-check-flits-wrap: bit $$bit held at $$value, the proof passed"; status=1; \
	  elif ! echo "$$report" | grep -q "^FAIL flits_wrap: $$expected"; then \
	    echo "FAIL test-check-flits-wrap: bit $$bit held at $$value, no failure on $$expected"; status=1; \
	  else \
	    echo "PASS test-check-flits-wrap: bit $$bit held at $$value fails on $$expected"; \
	  fi; \
	done; \
	exit $$status

# Write the ECO'd layout and time it on extracted wires, as the frozen flow's last stage does
eco-final: eco-flits
	@$(FLOW_STAGE) mrigal_aff_eco/final $(ECO_FLOW)/final.stamp $(ECO_FLOW)/logs/final.log \
	  "$(ECO_FLOW)/eco.odb $(FLOW_SDC_mrigal_aff) $(FLOW_FINAL_TCL) flow/mrigal_aff/setup.tcl $(FLOW_BLOCK_VIEWS)" \
	  "$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v" \
	  $(eco_env) $(PNR_RUN) flow/common/stage_final.tcl
	@cat $(ECO_FLOW)/figures_final.txt

# Stream the ECO'd layout to GDS with the cells' and partitions' layouts
eco-gds: eco-final gds-aff_port gds-aff_release
	@$(FLOW_STAGE) mrigal_aff_eco/gds $(ECO_FLOW)/gds.stamp $(ECO_FLOW)/logs/gds.log \
	  "$(ECO_FLOW)/final.def scripts/stream_gds.py $(FLOW_BLOCK_GDS_mrigal_aff) $(FLOW_BLOCK_LEFS_mrigal_aff)" \
	  "$(ECO_FLOW)/final.gds" \
	  $(STREAM_RUN) scripts/stream_gds.py -rd def_file=$(ECO_FLOW)/final.def \
	  -rd out_file=$(ECO_FLOW)/final.gds -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$(FLOW_LEFS) $(FLOW_BLOCK_LEFS_mrigal_aff)" \
	  -rd gds_files="$(FLOW_CELL_GDS) $(FLOW_BLOCK_GDS_mrigal_aff)" -rd empty_cells="fakeram7_*"
	@tail -n 2 $(ECO_FLOW)/logs/gds.log

# Abstract and timing views of the ECO'd top, one session a corner
eco-views: eco-final
	@for corner in SS TT FF; do \
	  $(FLOW_STAGE) mrigal_aff_eco/views_$$corner $(ECO_FLOW)/views_$$corner.stamp $(ECO_FLOW)/logs/views_$$corner.log \
	    "$(ECO_FLOW)/final.odb $(FLOW_SDC_mrigal_aff) $(FLOW_VIEWS_TCL) flow/mrigal_aff/setup.tcl $(FLOW_VIEWS_INPUTS_mrigal_aff)" \
	    "$(ECO_FLOW)/mrigal_aff.lef $(ECO_FLOW)/mrigal_aff_`echo $$corner | tr A-Z a-z`.lib" \
	    $(eco_env) FLOW_CORNER=$$corner $(PNR_RUN) flow/common/stage_views.tcl || exit 1; \
	done

# The [frozen] table of the ECO's sign-off configuration, from the cells that the stage removed
eco-frozen-table: eco-flits
	@python3 scripts/eco_frozen_table.py $(ECO_FLOW)/removed_cells.txt signoff/mrigal_aff_eco.frozen.toml
	@git diff --quiet -- signoff/mrigal_aff_eco.frozen.toml 2>/dev/null || \
	  echo "== signoff/mrigal_aff_eco.frozen.toml differs from the committed table"

# The figure scripts of make signoff on the ECO'd top, with the patched RTL and
# bench, in folders of their own. The bad copies of test-sim-gates edit the
# frozen port RTL, which the patch leaves as it is.
ECO_CHECKS := build/checks_eco
ECO_CHECK_VARS = CHECK_BUILD=$(ECO_CHECKS) CHECK_TOP_FLOW=$(ECO_FLOW) CHECK_TOP_VIEWS=eco-views \
  HANDOFF_SDC_OUT=build/handoff_sdc_eco SCAN_ORDER=build/scan_order_eco
ECO_TB_VARS = TB_BUILD=build/tb_eco TB_GATES_BUILD=build/tb_gates_eco \
  TB_RTL="$(addprefix $(ECO_SRC)/,$(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/*.sv))) sim/macros/fakeram7_64x256.sv" \
  TB_BENCH="$(addprefix $(ECO_SRC)/,$(TB_BENCH))" TB_GATES_CHECKS=$(ECO_SRC)/tb/aff_tb_gates.sv
ECO_FIGURES := check-flat-timing check-clocks check-clocks-aff_port check-clocks-aff_release check-interface-timing \
  check-handoff-sdc test-check-handoff-sdc check-cells check-scan sim-gates test-sim-gates \
  check-reset-x check-reset-x-4state-netlists \
  test-checks test-check-reset-x-4state test-check-floorplan test-abstract check-chains test-check-chains

.PHONY: eco-figures
eco-figures: eco-gds eco-views
	@status=0; \
	for check in $(ECO_FIGURES); do \
	  echo "== $$check on the ECO'd top"; \
	  if [ $$check = test-sim-gates ]; then \
	    $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $$check || status=1; \
	  else \
	    $(MAKE) --no-print-directory $(ECO_CHECK_VARS) $(ECO_TB_VARS) $$check || status=1; \
	  fi; \
	done; \
	exit $$status

# Picture of the ECO'd top
.PHONY: eco-picture
eco-picture: eco-final
	@$(FLOW_STAGE) mrigal_aff_eco/picture $(ECO_FLOW)/picture.stamp $(ECO_FLOW)/logs/picture.log \
	  "$(ECO_FLOW)/final.def scripts/picture.tcl" "$(ECO_FLOW)/route.png" \
	  $(eco_env) FLOW_PICTURE_DEF=$(ECO_FLOW)/final.def FLOW_PICTURE=$(ECO_FLOW)/route.png $(VIEW_RUN) scripts/picture.tcl
