# Mrigal-AFF build
SHELL := /bin/bash
.DEFAULT_GOAL := help

LEVELS := aff_port aff_release mrigal_aff

# Platform and kit of the installed flow, where the environment does not name them
FLOW_HOME ?= /opt/orfs/flow
PDK_ROOT ?= /opt/pdk
export FLOW_HOME PDK_ROOT
SIGNOFF := signoff
CI_JOBS ?= 8
# Extra options of the whole sign-off runs, such as --record
SIGNOFF_FLAGS ?=

include tools/tools.mk
include flow/flow.mk
include bench/bench.mk
include tb/tb.mk
include scripts/checks/checks.mk
include tools/sim.mk
include model/murphi/model.mk
include scripts/handoff/handoff.mk

.PHONY: help lint bench-rtl early ci signoff handoff

CI_STEPS := bench-rtl ci-flow early sim-gates test-sim-gates

help:
	@echo "make ci            what continuous integration runs"
	@echo "make sim           every testbench run on the RTL"
	@echo "make sim-gates     the testbench runs with the clock-gate checkers bound into the RTL"
	@echo "make model         the protocol models"
	@echo "make ci-flow       the port partition through placement, its checks and its proof"
	@echo "make place-LEVEL   one level through placement (LEVEL: $(LEVELS))"
	@echo "make gds-LEVEL     one level through routing to its GDS"
	@echo "make signoff       every level to GDS, the sign-off command and the own figure scripts"
	@echo "make handoff       the hand-off views of every level, in build/handoff"
	@echo "make handoff-sdc   plain SDC of every level, mode and corner, in build/handoff_sdc"

# Lint the whole RTL
lint:
	verilator --lint-only -Wall --top-module mrigal_aff $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/*.sv)) sim/macros/fakeram7_64x256.sv

# Sign-off groups that need only the sources, at every level
bench-rtl: bench-sources
	@for level in $(LEVELS); do \
	  echo "== signoff lock, design, bench, coverage, mutants: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/$$level.bench || exit 1; \
	done

# Constraints and taps before routing: the port on its placed layout, the other levels
# on their synthesized netlists, since CI places only the port
early: place-aff_port synth-aff_release synth-mrigal_aff
	@echo "== signoff early: aff_port"
	$(SIGNOFF) run signoff/aff_port.toml --early build/flow/aff_port/place.def --out build/signoff/aff_port.early
	@for level in aff_release mrigal_aff; do \
	  echo "== signoff early: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml --early build/flow/$$level/synth.v --out build/signoff/$$level.early || exit 1; \
	done

# Every step of continuous integration, with a count at the end
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== ci step $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "== ci step $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# Every level from the sources to GDS, then the sign-off command at every level,
# partitions first, and the project's own figure scripts
signoff: bench-sources gds-aff_port gds-aff_release gds-mrigal_aff
	@status=0; \
	for level in $(LEVELS); do \
	  echo "== signoff: $$level"; \
	  $(SIGNOFF) run signoff/$$level.toml -j $(CI_JOBS) $(SIGNOFF_FLAGS) --out build/signoff/$$level.full || status=1; \
	done; \
	for check in check-flat-timing check-clocks check-clocks-aff_port check-clocks-aff_release check-interface-timing \
	  check-handoff-sdc test-check-handoff-sdc check-cells check-scan sim-gates test-sim-gates \
	  check-reset-x check-reset-x-4state-netlists \
	  test-checks test-check-reset-x-4state test-check-floorplan test-abstract check-chains test-check-chains \
	  check-flits-wrap test-check-flits-wrap; do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Hand-off views of every level in one folder, with their checksums
HANDOFF := build/handoff
handoff: gds-aff_port gds-aff_release gds-mrigal_aff views-aff_port views-aff_release views-mrigal_aff
	@for check in check-data check-clocks check-clocks-aff_port check-clocks-aff_release \
	  check-interface-timing check-handoff-sdc scan-order; do \
	  $(MAKE) --no-print-directory $$check || exit 1; \
	done
	@rm -rf $(HANDOFF)
	@for level in $(LEVELS); do \
	  folder=$(FLOW_BUILD)/$$level; \
	  mkdir -p $(HANDOFF)/$$level/clocks; \
	  cp $$folder/final.gds $(HANDOFF)/$$level/$$level.gds && \
	  cp $$folder/final.def $(HANDOFF)/$$level/$$level.def && \
	  cp $$folder/final.v $(HANDOFF)/$$level/$$level.v && \
	  cp $(CHECK_BUILD)/data/final/$$level.spef $(HANDOFF)/$$level/$$level.spef && \
	  cp $(call handoff_sdc_files,$$level) $(HANDOFF)/$$level/ && \
	  cp $$folder/final_clock_*.rpt $(HANDOFF)/$$level/clocks/ && \
	  cp $$folder/$$level.lef $(foreach corner,ss tt ff,$$folder/$${level}_$(corner).lib) $(HANDOFF)/$$level/ && \
	  cp $(SCAN_ORDER)/$$level.scan_chains.txt $(HANDOFF)/$$level/ || exit 1; \
	done
	@for level in aff_port aff_release; do \
	  cp $(CHECK_BUILD)/clocks_$$level/clock_$${level}_*.txt $(HANDOFF)/$$level/clocks/ || exit 1; \
	done
	@cp $(CHECK_BUILD)/clocks/clock_mrigal_aff_*.txt $(HANDOFF)/mrigal_aff/clocks/
	@cp $(CHECK_BUILD)/interface/interface_table.txt $(HANDOFF)/mrigal_aff/
	@cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	@echo "== hand-off views of $(LEVELS) in $(HANDOFF), checksums in $(HANDOFF)/SHA256SUMS"
