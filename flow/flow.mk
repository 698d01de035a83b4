# Layout flow targets

FLOW_BUILD := build/flow
FLOW_LEVELS := aff_port aff_release mrigal_aff
FLOW_STAGE := scripts/stage.sh

# RTL of each level, shared wrappers first
FLOW_RTL_SHARED = $(sort $(wildcard rtl/*_pkg.sv)) $(sort $(wildcard rtl/lib/*.sv))
FLOW_RTL_aff_port = $(FLOW_RTL_SHARED) $(sort $(wildcard rtl/aff_port*.sv))
FLOW_RTL_aff_release = $(FLOW_RTL_SHARED) $(sort $(wildcard rtl/aff_release.sv rtl/aff_rel_*.sv))
FLOW_RTL_mrigal_aff = $(FLOW_RTL_SHARED) $(sort $(wildcard rtl/aff_port*.sv rtl/aff_release.sv rtl/aff_rel_*.sv)) \
  $(sort $(wildcard rtl/mrigal_aff.sv rtl/aff_top_*.sv))

# The partitions are hardened, so the top sees them as black boxes
FLOW_BLACKBOX_aff_port :=
FLOW_BLACKBOX_aff_release :=
FLOW_BLACKBOX_mrigal_aff := aff_port aff_release

FLOW_CLOCKS_aff_port := clk
FLOW_CLOCKS_aff_release := clk
FLOW_CLOCKS_mrigal_aff := clk pclk

FLOW_SDC_aff_port ?= constraints/aff_port.func.sdc
FLOW_SDC_aff_release ?= constraints/aff_release.func.sdc
FLOW_SDC_mrigal_aff ?= constraints/mrigal_aff.func.sdc

# Stage scripts and the common files that each one reads
FLOW_COMMON_TCL := flow/common/platform.tcl flow/common/load.tcl $(PNR_HOOKS)
FLOW_FLOORPLAN_TCL := $(FLOW_COMMON_TCL) flow/common/stage_floorplan.tcl flow/common/macros.tcl \
  flow/common/pins.tcl flow/common/grid.tcl flow/common/scan.tcl
FLOW_PLACE_TCL := $(FLOW_COMMON_TCL) flow/common/stage_place.tcl flow/common/pins.tcl flow/common/scan.tcl \
  flow/common/report.tcl
FLOW_CTS_TCL := $(FLOW_COMMON_TCL) flow/common/stage_cts.tcl flow/common/grid.tcl flow/common/report.tcl
FLOW_ROUTE_TCL := $(FLOW_COMMON_TCL) flow/common/stage_route.tcl flow/common/grid.tcl flow/common/report.tcl
FLOW_ECO_TCL := $(FLOW_COMMON_TCL) flow/common/stage_eco.tcl flow/common/grid.tcl flow/common/report.tcl \
  flow/common/budgets.tcl
FLOW_FINAL_TCL := $(FLOW_COMMON_TCL) flow/common/stage_final.tcl flow/common/grid.tcl flow/common/report.tcl
FLOW_VIEWS_TCL := $(FLOW_COMMON_TCL) flow/common/stage_views.tcl flow/common/abstract.tcl flow/common/budgets.tcl

# LEF views of the kit, and of the partitions that a level holds
FLOW_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
  asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram7_64x256.lef)
FLOW_BLOCK_LEVELS_mrigal_aff := aff_port aff_release
FLOW_BLOCK_LEFS_mrigal_aff := $(foreach block,$(FLOW_BLOCK_LEVELS_mrigal_aff),$(FLOW_BUILD)/$(block)/$(block).lef)

# Cell layouts of every flavour, and the GDS of each partition that a level holds
FLOW_CELL_GDS := $(foreach tag,L SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
FLOW_BLOCK_GDS_aff_port :=
FLOW_BLOCK_GDS_aff_release :=
FLOW_BLOCK_GDS_mrigal_aff := $(FLOW_BUILD)/aff_port/final.gds $(FLOW_BUILD)/aff_release/final.gds

flow_env = env FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_LEVEL=$(1) FLOW_OUT=$(FLOW_BUILD)/$(1) \
  FLOW_SDC=$(FLOW_SDC_$(1)) FLOW_THREADS=$(FLOW_THREADS)

define flow_level_rules

# Synthesis
synth-$(1):
	@$(FLOW_STAGE) $(1)/synth $(FLOW_BUILD)/$(1)/synth.stamp $(FLOW_BUILD)/$(1)/logs/synth.log \
	  "$$(SYNTH_INPUTS) flow/common/platform.tcl $$(FLOW_RTL_$(1)) $$(FLOW_SDC_$(1))" \
	  "$(FLOW_BUILD)/$(1)/synth.v" \
	  $$(call flow_env,$(1)) FLOW_RTL="$$(FLOW_RTL_$(1))" FLOW_BLACKBOX="$$(FLOW_BLACKBOX_$(1))" \
	  FLOW_SDC_DIR=$$(SYNTH_SDC_DIR) scripts/snapshot_rtl.sh $(FLOW_BUILD)/$(1)/rtl $$(SYNTH_RUN)
	@grep -h "cells\|area\|slack" $(FLOW_BUILD)/$(1)/synth_results.rpt | head -n 12

# Floorplan, taps, power grid and scan flops
floorplan-$(1): synth-$(1)
	@$(FLOW_STAGE) $(1)/floorplan $(FLOW_BUILD)/$(1)/floorplan.stamp $(FLOW_BUILD)/$(1)/logs/floorplan.log \
	  "$(FLOW_BUILD)/$(1)/synth.v $$(FLOW_SDC_$(1)) $$(FLOW_FLOORPLAN_TCL) flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl $$(FLOW_FLOORPLAN_INPUTS_$(1))" \
	  "$(FLOW_BUILD)/$(1)/floorplan.odb $(FLOW_BUILD)/$(1)/floorplan.def" \
	  $$(call flow_env,$(1)) $$(PNR_RUN) flow/common/stage_floorplan.tcl

# Global placement, scan chains, repair and detailed placement
place-$(1): floorplan-$(1)
	@$(FLOW_STAGE) $(1)/place $(FLOW_BUILD)/$(1)/place.stamp $(FLOW_BUILD)/$(1)/logs/place.log \
	  "$(FLOW_BUILD)/$(1)/floorplan.odb $$(FLOW_SDC_$(1)) $$(FLOW_PLACE_TCL) flow/$(1)/setup.tcl $$(FLOW_PLACE_INPUTS_$(1))" \
	  "$(FLOW_BUILD)/$(1)/place.odb $(FLOW_BUILD)/$(1)/place.def $(FLOW_BUILD)/$(1)/place.v" \
	  $$(call flow_env,$(1)) $$(PNR_RUN) flow/common/stage_place.tcl
	@cat $(FLOW_BUILD)/$(1)/figures_place.txt

# Clock trees, then setup and hold repair at both corners
cts-$(1): place-$(1)
	@$(FLOW_STAGE) $(1)/cts $(FLOW_BUILD)/$(1)/cts.stamp $(FLOW_BUILD)/$(1)/logs/cts.log \
	  "$(FLOW_BUILD)/$(1)/place.odb $$(FLOW_SDC_$(1)) $$(FLOW_CTS_TCL) flow/$(1)/setup.tcl flow/$(1)/clock.tcl $$(FLOW_CTS_INPUTS_$(1))" \
	  "$(FLOW_BUILD)/$(1)/cts.odb $(FLOW_BUILD)/$(1)/cts.def $(FLOW_BUILD)/$(1)/cts.v" \
	  $$(call flow_env,$(1)) $$(PNR_RUN) flow/common/stage_cts.tcl
	@cat $(FLOW_BUILD)/$(1)/figures_cts.txt

# Global route, repair on its wires, detailed route and fill
route-$(1): cts-$(1)
	@$(FLOW_STAGE) $(1)/route $(FLOW_BUILD)/$(1)/route.stamp $(FLOW_BUILD)/$(1)/logs/route.log \
	  "$(FLOW_BUILD)/$(1)/cts.odb $$(FLOW_SDC_$(1)) $$(FLOW_ROUTE_TCL) flow/$(1)/setup.tcl $$(FLOW_ROUTE_INPUTS_$(1))" \
	  "$(FLOW_BUILD)/$(1)/route.odb $(FLOW_BUILD)/$(1)/route.def $(FLOW_BUILD)/$(1)/route.v" \
	  $$(call flow_env,$(1)) $$(PNR_RUN) flow/common/stage_route.tcl
	@cat $(FLOW_BUILD)/$(1)/figures_grt.txt $(FLOW_BUILD)/$(1)/figures_route.txt

# Repair hold on extracted wires where it falls short, and route those nets again
eco-$(1): route-$(1)
	@$(FLOW_STAGE) $(1)/eco $(FLOW_BUILD)/$(1)/eco.stamp $(FLOW_BUILD)/$(1)/logs/eco.log \
	  "$(FLOW_BUILD)/$(1)/route.odb $$(FLOW_SDC_$(1)) $$(FLOW_ECO_TCL) flow/$(1)/setup.tcl $$(FLOW_ROUTE_INPUTS_$(1))" \
	  "$(FLOW_BUILD)/$(1)/eco.odb $(FLOW_BUILD)/$(1)/eco.def $(FLOW_BUILD)/$(1)/eco.v" \
	  $$(call flow_env,$(1)) $$(PNR_RUN) flow/common/stage_eco.tcl
	@cat $(FLOW_BUILD)/$(1)/figures_eco.txt

# Write the layout and time it on extracted wires
final-$(1): eco-$(1)
	@$(FLOW_STAGE) $(1)/final $(FLOW_BUILD)/$(1)/final.stamp $(FLOW_BUILD)/$(1)/logs/final.log \
	  "$(FLOW_BUILD)/$(1)/eco.odb $$(FLOW_SDC_$(1)) $$(FLOW_FINAL_TCL) flow/$(1)/setup.tcl $$(FLOW_ROUTE_INPUTS_$(1))" \
	  "$(FLOW_BUILD)/$(1)/final.odb $(FLOW_BUILD)/$(1)/final.def $(FLOW_BUILD)/$(1)/final.v" \
	  $$(call flow_env,$(1)) $$(PNR_RUN) flow/common/stage_final.tcl
	@cat $(FLOW_BUILD)/$(1)/figures_final.txt

# Stream the routed layout to GDS, with the cells' and partitions' layouts
gds-$(1): final-$(1) $$(foreach block,$$(FLOW_BLOCK_LEVELS_$(1)),gds-$$(block))
	@$(FLOW_STAGE) $(1)/gds $(FLOW_BUILD)/$(1)/gds.stamp $(FLOW_BUILD)/$(1)/logs/gds.log \
	  "$(FLOW_BUILD)/$(1)/final.def scripts/stream_gds.py $$(FLOW_BLOCK_GDS_$(1)) $$(FLOW_BLOCK_LEFS_$(1))" \
	  "$(FLOW_BUILD)/$(1)/final.gds" \
	  $$(STREAM_RUN) scripts/stream_gds.py -rd def_file=$(FLOW_BUILD)/$(1)/final.def \
	  -rd out_file=$(FLOW_BUILD)/$(1)/final.gds -rd tech_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  -rd lef_files="$$(FLOW_LEFS) $$(FLOW_BLOCK_LEFS_$(1))" \
	  -rd gds_files="$$(FLOW_CELL_GDS) $$(FLOW_BLOCK_GDS_$(1))" -rd empty_cells="fakeram7_*"
	@tail -n 2 $(FLOW_BUILD)/$(1)/logs/gds.log

# Abstract and timing views of a routed level, one session a corner
views-$(1): final-$(1)
	@for corner in SS TT FF; do \
	  $(FLOW_STAGE) $(1)/views_$$$$corner $(FLOW_BUILD)/$(1)/views_$$$$corner.stamp \
	    $(FLOW_BUILD)/$(1)/logs/views_$$$$corner.log \
	    "$(FLOW_BUILD)/$(1)/final.odb $$(FLOW_SDC_$(1)) $$(FLOW_VIEWS_TCL) flow/$(1)/setup.tcl $$(FLOW_VIEWS_INPUTS_$(1))" \
	    "$(FLOW_BUILD)/$(1)/$(1).lef $(FLOW_BUILD)/$(1)/$(1)_`echo $$$$corner | tr A-Z a-z`.lib \
	      $(FLOW_BUILD)/$(1)/$(1)_`echo $$$$corner | tr A-Z a-z`_clock.txt" \
	    $$(call flow_env,$(1)) FLOW_CORNER=$$$$corner $$(PNR_RUN) flow/common/stage_views.tcl || exit 1; \
	done

# The top reads the views of the routed partitions
abstract-$(1): views-$(1)

# Pictures of the placed and the routed layout
picture-$(1): place-$(1)
	@$(FLOW_STAGE) $(1)/picture $(FLOW_BUILD)/$(1)/picture.stamp $(FLOW_BUILD)/$(1)/logs/picture.log \
	  "$(FLOW_BUILD)/$(1)/place.def scripts/picture.tcl" "$(FLOW_BUILD)/$(1)/place.png" \
	  $$(call flow_env,$(1)) FLOW_PICTURE_DEF=$(FLOW_BUILD)/$(1)/place.def \
	  FLOW_PICTURE=$(FLOW_BUILD)/$(1)/place.png $$(VIEW_RUN) scripts/picture.tcl

picture-route-$(1): final-$(1)
	@$(FLOW_STAGE) $(1)/picture_route $(FLOW_BUILD)/$(1)/picture_route.stamp $(FLOW_BUILD)/$(1)/logs/picture_route.log \
	  "$(FLOW_BUILD)/$(1)/final.def scripts/picture.tcl" "$(FLOW_BUILD)/$(1)/route.png" \
	  $$(call flow_env,$(1)) FLOW_PICTURE_DEF=$(FLOW_BUILD)/$(1)/final.def \
	  FLOW_PICTURE=$(FLOW_BUILD)/$(1)/route.png $$(VIEW_RUN) scripts/picture.tcl

# Placed netlist against the RTL that synthesis read
equiv-$(1): place-$(1)
	@$(FLOW_STAGE) $(1)/equiv $(FLOW_BUILD)/$(1)/equiv.stamp $(FLOW_BUILD)/$(1)/logs/equiv.log \
	  "$(FLOW_BUILD)/$(1)/place.v $$(EQUIV_INPUTS) $(FLOW_BUILD)/$(1)/rtl" "$(FLOW_BUILD)/$(1)/equiv/report.json" \
	  $$(call flow_env,$(1)) FLOW_RTL="`cat $(FLOW_BUILD)/$(1)/rtl/files.txt`" FLOW_BLACKBOX="$$(FLOW_BLACKBOX_$(1))" \
	  FLOW_CLOCKS="$$(FLOW_CLOCKS_$(1))" $$(EQUIV_RUN) $(FLOW_BUILD)/$(1)/place.v $(FLOW_BUILD)/$(1)/equiv
	@tail -n 3 $(FLOW_BUILD)/$(1)/logs/equiv.log

# Constraints, macro legality and supplies of the placed layout
check-place-$(1): place-$(1)
	$$(call flow_env,$(1)) FLOW_DB=$(FLOW_BUILD)/$(1)/place.odb $$(PNR_RUN) scripts/check_place.tcl

# Floorplan and scan targets of the placed layout
check-floorplan-$(1): place-$(1)
	$$(call flow_env,$(1)) FLOW_DB=$(FLOW_BUILD)/$(1)/place.odb $$(PNR_RUN) scripts/check_floorplan.tcl

.PHONY: synth-$(1) floorplan-$(1) place-$(1) cts-$(1) route-$(1) eco-$(1) final-$(1) gds-$(1) views-$(1) abstract-$(1) \
  picture-$(1) picture-route-$(1) equiv-$(1) check-place-$(1) check-floorplan-$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call flow_level_rules,$(level))))

# The release takes its width from the port's outline, and the top places both
# partitions from their abstracts
floorplan-aff_release: floorplan-aff_port
FLOW_FLOORPLAN_INPUTS_aff_release := $(FLOW_BUILD)/aff_port/figures_floorplan.txt
floorplan-mrigal_aff: abstract-aff_port abstract-aff_release
FLOW_BLOCK_VIEWS := $(foreach block,aff_port aff_release,$(FLOW_BUILD)/$(block)/$(block).lef \
  $(foreach corner,ss tt ff,$(FLOW_BUILD)/$(block)/$(block)_$(corner).lib $(FLOW_BUILD)/$(block)/$(block)_$(corner)_clock.txt))
FLOW_FLOORPLAN_INPUTS_mrigal_aff := $(FLOW_BLOCK_VIEWS)
FLOW_PLACE_INPUTS_mrigal_aff := $(FLOW_BLOCK_VIEWS)
FLOW_CTS_INPUTS_mrigal_aff := $(FLOW_BLOCK_VIEWS) $(FLOW_BUILD)/aff_port/figures_final.txt
# The top's repair on extracted wires reads the partitions' budgets too
FLOW_ROUTE_INPUTS_mrigal_aff := $(FLOW_BLOCK_VIEWS) $(foreach block,aff_port aff_release,\
  $(foreach mode,func shift,constraints/$(block).$(mode).sdc))

# The top's timing views read the partitions' views of each corner, and its
# abstract is checked against the routed DEF
FLOW_VIEWS_INPUTS_mrigal_aff := $(FLOW_BLOCK_VIEWS) $(FLOW_BUILD)/mrigal_aff/final.def

# Continuous integration: the port through global placement, its checks and its proof
ci-flow: check-place-aff_port check-floorplan-aff_port equiv-aff_port test-check-floorplan test-abstract

# The edits of the abstracts on hand-written cases, the bad ones expected to be refused
test-abstract:
	@echo "== abstract edits on tests/cases/abstract, the grown edge and the bad DEFs expected to be refused"
	@tclsh tests/abstract_fold.tcl $(FLOW_BUILD)/test_abstract

# The chain rules of the floorplan check again on every routed level, since
# the clock tree stage orders the chains again (flow/common/scan.tcl)
check-chains: final-aff_port final-aff_release final-mrigal_aff
	@status=0; \
	for level in $(FLOW_LEVELS); do \
	  folder=$(FLOW_BUILD)/$$level; \
	  if [ $$level = mrigal_aff ]; then folder=$(CHECK_TOP_FLOW); fi; \
	  echo "== check_floorplan on the routed $$level in $$folder"; \
	  $(call flow_env,$$level) FLOW_DB=$$folder/final.odb FLOW_ROUTED=1 $(PNR_RUN) \
	    scripts/check_floorplan.tcl > $$folder/logs/check_chains.log 2>&1 || status=1; \
	  grep "^PASS\|^FAIL\|^NOTE\|^  \|chain .* flops" $$folder/logs/check_chains.log; \
	done; \
	exit $$status

# The same check must fail on the routed port with a chain cut in the middle
test-check-chains: final-aff_port
	@echo "== check_floorplan on the routed port with tests/cases/chain_cut.tcl, expected to fail"
	@if $(call flow_env,aff_port) FLOW_DB=$(FLOW_BUILD)/aff_port/final.odb FLOW_ROUTED=1 \
	    FLOW_EDIT=tests/cases/chain_cut.tcl $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/aff_port/logs/test_check_chains.log 2>&1; then \
	  echo "== check_floorplan passed a cut chain: FAILED"; exit 1; \
	fi
	@grep "^FAIL\|chain_cut" $(FLOW_BUILD)/aff_port/logs/test_check_chains.log
	@if grep -q "^FAIL scan_chains" $(FLOW_BUILD)/aff_port/logs/test_check_chains.log; then \
	  echo "== check_floorplan failed on the cut chain, as expected"; \
	else \
	  echo "== check_floorplan failed, but not on the cut chain: FAILED"; exit 1; \
	fi

# The floorplan check must fail on a port with a macro turned away from the spine
test-check-floorplan: place-aff_port
	@echo "== check_floorplan on tests/cases/port_macro_turned.tcl, expected to fail"
	@if $(call flow_env,aff_port) FLOW_DB=$(FLOW_BUILD)/aff_port/place.odb \
	    FLOW_EDIT=tests/cases/port_macro_turned.tcl $(PNR_RUN) scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/aff_port/logs/test_check_floorplan.log 2>&1; then \
	  echo "== check_floorplan passed a bad floorplan: FAILED"; exit 1; \
	fi
	@grep "^FAIL\|turns its pins" $(FLOW_BUILD)/aff_port/logs/test_check_floorplan.log
	@if grep -q "^FAIL macro_orientation" $(FLOW_BUILD)/aff_port/logs/test_check_floorplan.log; then \
	  echo "== check_floorplan failed on the turned macro, as expected"; \
	else \
	  echo "== check_floorplan failed, but not on the macro orientation: FAILED"; exit 1; \
	fi

.PHONY: ci-flow test-check-floorplan test-abstract check-chains test-check-chains
