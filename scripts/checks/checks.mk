# Project checks beside sign-off

CHECK_BUILD := build/checks
CHECK_SCRIPTS := scripts/checks
CHECK_CASES := tests/cases/checks
CHECK_LEVELS := aff_port aff_release mrigal_aff
CHECK_CORNERS := SS FF
CHECK_MODES := func shift
# Keep every layout session to four threads
CHECK_LAYOUT = $(subst -threads $(FLOW_THREADS),-threads 4,$(PNR_RUN))
# The timer of the figure scripts is the layout tool's, at three threads since
# four sessions run at once. A net across a partition's edge takes its wires
# from the partition's parasitics and the top's; the open timer leaves such nets
# annotated in part and times them with no wire at all (7,806 drivers on release
# 1.3's layouts, the partitions' clock pins among them), where this one joins
# the two (run record Release 1.3: partition budgets and hold cells).
CHECK_TIMER = $(subst -threads $(FLOW_THREADS),-threads 3,$(PNR_RUN))
CHECK_PYTHON := python3

# Routed data once every level has it, else placed data
CHECK_ROUTED := $(and $(wildcard $(FLOW_BUILD)/aff_port/final.odb),$(wildcard $(FLOW_BUILD)/aff_release/final.odb),$(wildcard $(FLOW_BUILD)/mrigal_aff/final.odb))
CHECK_STAGE ?= $(if $(CHECK_ROUTED),final,place)
CHECK_DATA = $(CHECK_BUILD)/data/$(CHECK_STAGE)

# The top's folder and views, which the ECO's checks point at its own
CHECK_TOP_FLOW ?= $(FLOW_BUILD)/mrigal_aff
CHECK_TOP_VIEWS ?= views-mrigal_aff
check_level_dir = $(if $(filter mrigal_aff,$(1)),$(CHECK_TOP_FLOW),$(FLOW_BUILD)/$(1))

check_env = env FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_LEVEL=$(1) FLOW_OUT=$(call check_level_dir,$(1))

# The same for a level named by the shell variable level in a recipe
check_env_shell = env FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_LEVEL=$$level \
  FLOW_OUT=$$(if [ $$level = mrigal_aff ]; then echo $(CHECK_TOP_FLOW); else echo $(FLOW_BUILD)/$$level; fi)

.PHONY: check-data check-flat-timing check-clocks check-cells check-scan check-reset-x test-checks \
  $(addprefix check-clocks-,aff_port aff_release)

# Netlist and parasitics of a level, written from one database
$(CHECK_BUILD)/data/final/%.spef: $(FLOW_BUILD)/%/final.odb $(CHECK_SCRIPTS)/parasitics.tcl
	@mkdir -p $(@D)
	@echo "== parasitics of $*, extracted from the routed database"
	@$(call check_env,$*) CHECK_OUT=$(@D) CHECK_STAGE=final $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/parasitics.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(CHECK_BUILD)/data/final/mrigal_aff.spef: $(CHECK_TOP_FLOW)/final.odb $(CHECK_SCRIPTS)/parasitics.tcl
	@mkdir -p $(@D)
	@echo "== parasitics of mrigal_aff, extracted from $(CHECK_TOP_FLOW)/final.odb"
	@$(call check_env,mrigal_aff) CHECK_OUT=$(@D) CHECK_STAGE=final $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/parasitics.tcl \
	  > $(@D)/mrigal_aff.log 2>&1 || { tail -20 $(@D)/mrigal_aff.log; exit 1; }

$(CHECK_BUILD)/data/place/%.spef: $(FLOW_BUILD)/%/place.odb $(CHECK_SCRIPTS)/parasitics.tcl
	@mkdir -p $(@D)
	@echo "== parasitics of $*, estimated from the placed database"
	@$(call check_env,$*) CHECK_OUT=$(@D) CHECK_STAGE=place $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/parasitics.tcl \
	  > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

check-data: $(foreach level,$(CHECK_LEVELS),$(CHECK_DATA)/$(level).spef)

# Run one timer script in every mode and corner at once, and fail if one fails
# (arguments: script, output folder, extra environment)
define check_sessions
	@mkdir -p $(2)
	@status=0; jobs=; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    env FLOW_ROOT=$(CURDIR) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_DATA=$(CHECK_DATA) \
	      CHECK_OUT=$(2) $(3) $(CHECK_TIMER) $(1) > $(2)/$${mode}_$${corner}.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for mode in $(CHECK_MODES); do \
	  for corner in $(CHECK_CORNERS); do \
	    echo "== $$mode $$corner"; \
	    grep -h '^PASS\|^FAIL\|^FIGURE\|^note\|^[a-z_0-9]*[: ]' $(2)/$${mode}_$${corner}.log | grep -v '^Warning'; \
	  done; \
	done; \
	exit $$status
endef

# Flat timing of the top with every partition's netlist and parasitics
check-flat-timing: check-data
	@echo "== flat timing on $(CHECK_STAGE) data, $(CHECK_MODES) at $(CHECK_CORNERS)"
	$(call check_sessions,$(CHECK_SCRIPTS)/flat_timing.tcl,$(CHECK_BUILD)/flat,)

# Clock insertion, skew and slew over every level
check-clocks: check-data
	@echo "== clock figures on $(CHECK_STAGE) data, $(CHECK_MODES) at $(CHECK_CORNERS)"
	$(call check_sessions,$(CHECK_SCRIPTS)/clock_figures.tcl,$(CHECK_BUILD)/clocks,CHECK_LEVEL=mrigal_aff)

# A partition's own clock report, from its own routed data, with its clock pin
# in each placed instance as the top's run measured it
$(addprefix check-clocks-,aff_port aff_release): check-clocks-%: $(CHECK_BUILD)/data/final/%.spef check-clocks
	@echo "== clock figures of $* alone"
	$(call check_sessions,$(CHECK_SCRIPTS)/clock_figures.tcl,$(CHECK_BUILD)/clocks_$*,CHECK_LEVEL=$* CHECK_DATA=$(CHECK_BUILD)/data/final \
	  CHECK_PLACED=$(CHECK_BUILD)/clocks)

# Utilization, channels, hold buffers and SLVT share; the top adds up the levels
check-cells:
	@mkdir -p $(CHECK_BUILD)/cells
	@status=0; \
	for level in $(CHECK_LEVELS); do \
	  echo "== cell figures of $$level"; \
	  $(check_env_shell) CHECK_OUT=$(CHECK_BUILD)/cells CHECK_STAGE=$(CHECK_STAGE) \
	    $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/cell_figures.tcl > $(CHECK_BUILD)/cells/$$level.log 2>&1 || status=1; \
	  grep -h '^PASS\|^FAIL\|^FIGURE\|^cell_figures' $(CHECK_BUILD)/cells/$$level.log; \
	done; \
	exit $$status

# Shift a pattern through every chain of every level
CHECK_SCAN_CHAINS_aff_port := 2
CHECK_SCAN_CHAINS_aff_release := 6
CHECK_SCAN_CHAINS_mrigal_aff := 17
CHECK_SCAN_NETLISTS_aff_port := aff_port
CHECK_SCAN_NETLISTS_aff_release := aff_release
CHECK_SCAN_NETLISTS_mrigal_aff := aff_port aff_release mrigal_aff
CHECK_SRAM_MODEL := sim/macros/fakeram7_64x256.sv

check_scan_command = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/scan_flush.py --level $(1) --chains $(CHECK_SCAN_CHAINS_$(1)) \
  --model $(CHECK_SRAM_MODEL) --out $(2) $(foreach netlist,$(CHECK_SCAN_NETLISTS_$(1)),--netlist $(3)/$(netlist).v)

check-scan: check-data
	@mkdir -p $(CHECK_BUILD)/scan
	@echo "== scan shift on $(CHECK_STAGE) netlists"
	@status=0; jobs=; \
	for level in $(CHECK_LEVELS); do \
	  case $$level in \
	    aff_port) command="$(call check_scan_command,aff_port,$(CHECK_BUILD)/scan/aff_port,$(CHECK_DATA))";; \
	    aff_release) command="$(call check_scan_command,aff_release,$(CHECK_BUILD)/scan/aff_release,$(CHECK_DATA))";; \
	    mrigal_aff) command="$(call check_scan_command,mrigal_aff,$(CHECK_BUILD)/scan/mrigal_aff,$(CHECK_DATA))";; \
	  esac; \
	  $$command > $(CHECK_BUILD)/scan/$$level.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for level in $(CHECK_LEVELS); do \
	  echo "== $$level"; grep -h '^PASS\|^FAIL\|^FIGURE\|^scan_flush' $(CHECK_BUILD)/scan/$$level.log; \
	done; \
	exit $$status

# Four-state simulation of the flat netlist through each reset
check_reset_command = $(CHECK_PYTHON) $(CHECK_SCRIPTS)/reset_x.py --bench $(CHECK_SCRIPTS)/reset_x_tb.sv \
  --model $(CHECK_SRAM_MODEL) --out $(1) $(foreach netlist,$(2),--netlist $(netlist))

check-reset-x: check-data
	@echo "== four-state reset simulation on $(CHECK_STAGE) netlists"
	@$(call check_reset_command,$(CHECK_BUILD)/reset_x,$(CHECK_DATA)/aff_port.v $(CHECK_DATA)/aff_release.v $(CHECK_DATA)/mrigal_aff.v)

# Bad inputs, each of which must fail on its own item
CHECK_TEST := $(CHECK_BUILD)/test

# Run a command that must fail and print the line that it must fail on
# (arguments: name, log, expected pattern, command)
define check_expect_failure
	@echo "== $(1): expected to fail"
	@if $(4) > $(2) 2>&1; then \
	  echo "== $(1) passed a bad input: FAILED"; exit 1; \
	fi
	@grep -h '$(3)' $(2) | head -5
	@if grep -q '$(3)' $(2); then \
	  echo "== $(1) failed as expected"; \
	else \
	  echo "== $(1) failed, but not on $(3): FAILED"; exit 1; \
	fi
endef

test-checks: test-check-flat-timing test-check-clocks test-check-cells test-check-scan test-check-reset-x

.PHONY: test-check-flat-timing test-check-clocks test-check-cells test-check-scan test-check-reset-x

# A port budget for the read data that no port context can meet
test-check-flat-timing: check-data
	@mkdir -p $(CHECK_TEST)/flat
	$(call check_expect_failure,flat timing with $(CHECK_CASES)/port_read_data_budget.sdc,$(CHECK_TEST)/flat/func_SS.log,^FAIL budget/func/ss/u_port0/output_max/rdd_\*,\
	  env FLOW_ROOT=$(CURDIR) CHECK_MODE=func CHECK_CORNER=SS CHECK_DATA=$(CHECK_DATA) CHECK_OUT=$(CHECK_TEST)/flat \
	  CHECK_SDC_aff_port=$(CHECK_CASES)/port_read_data_budget.sdc $(CHECK_TIMER) $(CHECK_SCRIPTS)/flat_timing.tcl)
	$(call check_expect_failure,flat timing in the open timer that leaves nets across partition edges without wires,$(CHECK_TEST)/flat/open_timer.log,^FAIL parasitics/func/ss [1-9],\
	  env FLOW_ROOT=$(CURDIR) CHECK_MODE=func CHECK_CORNER=SS CHECK_DATA=$(CHECK_DATA) CHECK_OUT=$(CHECK_TEST)/flat \
	  sta -no_init -exit $(CHECK_SCRIPTS)/flat_timing.tcl)

# One clock figure session at func SS on the routed data
# (arguments: level, output folder, extra environment)
check_clock_session = env FLOW_ROOT=$(CURDIR) CHECK_LEVEL=$(1) CHECK_MODE=func CHECK_CORNER=SS \
  CHECK_DATA=$(CHECK_BUILD)/data/final CHECK_OUT=$(2) $(3) $(CHECK_TIMER) $(CHECK_SCRIPTS)/clock_figures.tcl

# A clock-path slew limit that the port's tree can't meet, a clock latency
# budget that no port clock pin meets, late SRAM clocks, and the top's
# arrivals at the port clock pins missing or garbled
test-check-clocks: $(foreach level,$(CHECK_LEVELS),$(CHECK_BUILD)/data/final/$(level).spef)
	@rm -rf $(CHECK_TEST)/clocks
	@mkdir -p $(CHECK_TEST)/clocks/top $(CHECK_TEST)/clocks/garbled
	@echo "== clock figures of the top at func SS, for the port clock pins"
	@$(call check_clock_session,mrigal_aff,$(CHECK_TEST)/clocks/top,) > $(CHECK_TEST)/clocks/top/func_SS.log 2>&1 || \
	  { grep '^FAIL' $(CHECK_TEST)/clocks/top/func_SS.log; tail -5 $(CHECK_TEST)/clocks/top/func_SS.log; exit 1; }
	@sed '2s/[^ ]*$$/-/' $(CHECK_TEST)/clocks/top/partition_clock_pins_func_ss.txt \
	  > $(CHECK_TEST)/clocks/garbled/partition_clock_pins_func_ss.txt
	$(call check_expect_failure,clock figures with $(CHECK_CASES)/port_clock_slew.sdc,$(CHECK_TEST)/clocks/slew.log,^FAIL clock_tree_slew/aff_port,\
	  $(call check_clock_session,aff_port,$(CHECK_TEST)/clocks/slew,CHECK_SDC=$(CHECK_CASES)/port_clock_slew.sdc CHECK_PLACED=$(CHECK_TEST)/clocks/top))
	$(call check_expect_failure,clock figures with $(CHECK_CASES)/port_clock_latency.sdc,$(CHECK_TEST)/clocks/latency.log,^FAIL clock_pin_budget/aff_port/func/ss/u_port0,\
	  $(call check_clock_session,aff_port,$(CHECK_TEST)/clocks/latency,CHECK_SDC=$(CHECK_CASES)/port_clock_latency.sdc CHECK_PLACED=$(CHECK_TEST)/clocks/top))
	$(call check_expect_failure,clock figures with $(CHECK_CASES)/port_sram_clock_late.sdc,$(CHECK_TEST)/clocks/sram.log,^FAIL clock_sram_spread/aff_port,\
	  $(call check_clock_session,aff_port,$(CHECK_TEST)/clocks/sram,CHECK_SDC=$(CHECK_CASES)/port_sram_clock_late.sdc CHECK_PLACED=$(CHECK_TEST)/clocks/top))
	$(call check_expect_failure,clock figures without the top's arrivals,$(CHECK_TEST)/clocks/missing.log,^FAIL inputs/aff_port,\
	  $(call check_clock_session,aff_port,$(CHECK_TEST)/clocks/missing,CHECK_PLACED=$(CHECK_TEST)/clocks/none))
	$(call check_expect_failure,clock figures with a garbled arrival of u_port0,$(CHECK_TEST)/clocks/garbled.log,^FAIL placed/aff_port,\
	  $(call check_clock_session,aff_port,$(CHECK_TEST)/clocks/garbled,CHECK_PLACED=$(CHECK_TEST)/clocks/garbled))
	@mkdir -p $(CHECK_TEST)/clocks/open_timer
	$(call check_expect_failure,clock figures of the top in the open timer that leaves nets across partition edges without wires,$(CHECK_TEST)/clocks/open_timer.log,^FAIL parasitics/mrigal_aff/func/ss [1-9],\
	  env FLOW_ROOT=$(CURDIR) CHECK_LEVEL=mrigal_aff CHECK_MODE=func CHECK_CORNER=SS CHECK_DATA=$(CHECK_BUILD)/data/final \
	  CHECK_OUT=$(CHECK_TEST)/clocks/open_timer sta -no_init -exit $(CHECK_SCRIPTS)/clock_figures.tcl)

# Port 0 moved west, which widens its channel to port 1
test-check-cells:
	@mkdir -p $(CHECK_TEST)/cells
	$(call check_expect_failure,cell figures with $(CHECK_CASES)/port_moved_west.tcl,$(CHECK_TEST)/cells/mrigal_aff.log,^FAIL channel/u_port0/u_port1,\
	  $(call check_env,mrigal_aff) CHECK_OUT=$(CHECK_TEST)/cells CHECK_STAGE=$(CHECK_STAGE) \
	  CHECK_EDIT=$(CHECK_CASES)/port_moved_west.tcl $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/cell_figures.tcl)

# A port netlist with the scan input of one flop cut from its chain
test-check-scan: check-data
	@mkdir -p $(CHECK_TEST)/scan
	@$(CHECK_PYTHON) $(CHECK_CASES)/scan_cut.py $(CHECK_DATA)/aff_port.v $(CHECK_TEST)/scan/aff_port.v
	$(call check_expect_failure,scan shift on a cut chain,$(CHECK_TEST)/scan/aff_port.log,^FAIL scan/aff_port/chain_,\
	  $(call check_scan_command,aff_port,$(CHECK_TEST)/scan/run,$(CHECK_TEST)/scan))

# A top netlist whose first credit register has lost its reset
test-check-reset-x: check-data
	@mkdir -p $(CHECK_TEST)/reset_x
	@$(CHECK_PYTHON) $(CHECK_CASES)/credit_reset_removed.py $(CHECK_DATA)/mrigal_aff.v $(CHECK_TEST)/reset_x/mrigal_aff.v
	$(call check_expect_failure,reset simulation without the credit register's reset,$(CHECK_TEST)/reset_x/check.log,^FAIL reset_x/core_alone_from_power_up/core,\
	  $(call check_reset_command,$(CHECK_TEST)/reset_x/run,$(CHECK_DATA)/aff_port.v $(CHECK_DATA)/aff_release.v $(CHECK_TEST)/reset_x/mrigal_aff.v) --run 1)

# Interface timing of the top's views against flat timing, one session a
# corner, then the table of both
CHECK_INTERFACE := $(CHECK_BUILD)/interface
check_interface_env = env FLOW_ROOT=$(CURDIR) CHECK_DATA=$(CHECK_DATA) CHECK_VIEWS=$(1) CHECK_OUT=$(2)

.PHONY: check-interface-timing test-check-interface-timing

check-interface-timing: check-data $(CHECK_TOP_VIEWS)
	@mkdir -p $(CHECK_INTERFACE)
	@echo "== interface timing of the top's views against flat timing on $(CHECK_STAGE) data, SS and FF"
	@status=0; jobs=; \
	for corner in SS FF; do \
	  $(call check_interface_env,$(CHECK_TOP_FLOW),$(CHECK_INTERFACE)) CHECK_CORNER=$$corner \
	    $(CHECK_TIMER) $(CHECK_SCRIPTS)/interface_timing.tcl > $(CHECK_INTERFACE)/$$corner.log 2>&1 & \
	  jobs="$$jobs $$!"; \
	done; \
	for job in $$jobs; do wait $$job || status=1; done; \
	for corner in SS FF; do \
	  echo "== $$corner"; grep -h '^FAIL\|^FIGURE\|^interface_timing' $(CHECK_INTERFACE)/$$corner.log; \
	done; \
	[ $$status -eq 0 ] || exit 1; \
	$(call check_interface_env,$(CHECK_TOP_FLOW),$(CHECK_INTERFACE)) CHECK_STEP=table \
	  $(CHECK_TIMER) $(CHECK_SCRIPTS)/interface_timing.tcl > $(CHECK_INTERFACE)/table.log 2>&1; \
	status=$$?; \
	grep -h '^FAIL\|^interface_timing' $(CHECK_INTERFACE)/table.log; \
	[ $$status -eq 0 ] && cat $(CHECK_INTERFACE)/interface_table.txt

# An SS view with a line that the reader can't parse
test-checks: test-check-interface-timing
test-check-interface-timing: $(CHECK_TOP_VIEWS)
	@mkdir -p $(CHECK_TEST)/interface/views
	@cp $(CHECK_TOP_FLOW)/mrigal_aff_ff.lib $(CHECK_TEST)/interface/views/
	@sed '0,/timing_type : setup_rising;/s//timing_type setup_rising;/' $(CHECK_TOP_FLOW)/mrigal_aff_ss.lib \
	  > $(CHECK_TEST)/interface/views/mrigal_aff_ss.lib
	$(call check_expect_failure,interface timing with a broken line in the SS view,$(CHECK_TEST)/interface/SS.log,^FAIL interface_timing/ss unparsed line,\
	  $(call check_interface_env,$(CHECK_TEST)/interface/views,$(CHECK_TEST)/interface) CHECK_CORNER=SS \
	  $(CHECK_TIMER) $(CHECK_SCRIPTS)/interface_timing.tcl)
	@mkdir -p $(CHECK_TEST)/interface/open_timer
	$(call check_expect_failure,interface timing in the open timer that leaves nets across partition edges without wires,$(CHECK_TEST)/interface/open_timer.log,^FAIL interface_timing/ss [1-9][0-9]* drivers with parasitics in part,\
	  $(call check_interface_env,$(CHECK_TOP_FLOW),$(CHECK_TEST)/interface/open_timer) CHECK_CORNER=SS \
	  sta -no_init -exit $(CHECK_SCRIPTS)/interface_timing.tcl)

# Windows of the top that the DRC deck read over several draws of sign-off's drc
# (DRC_DRAWS: the drc folders of the top's runs)
DRC_DRAWS ?= $(wildcard build/signoff/mrigal_aff.*/drc)
DRC_WINDOWS := 1786

.PHONY: check-drc-windows
check-drc-windows:
	@echo "== DRC windows read by $(words $(DRC_DRAWS)) draws of the top"
	@$(or $(PYTHON_EXE),python3) $(CHECK_SCRIPTS)/drc_windows.py --windows $(DRC_WINDOWS) $(DRC_DRAWS)

# Where the port's hold cells sit, by endpoint group: the port alone with its
# own SDC, then each placed port in flat timing, at FF in both modes; and the
# pins that the hold cells of every level drive. A report, not a
# verdict; the cell figures judge the hold-cell share.
CHECK_HOLD_GROUPS := $(CHECK_BUILD)/hold_groups
hold_groups_session = env FLOW_ROOT=$(CURDIR) CHECK_CONTEXT=$(1) CHECK_MODE=$(2) CHECK_CORNER=FF \
  CHECK_DATA=$(CHECK_DATA) CHECK_OUT=$(3) $(CHECK_TIMER) $(CHECK_SCRIPTS)/hold_groups.tcl

check-hold-groups: check-data
	@rm -rf $(CHECK_HOLD_GROUPS)
	@mkdir -p $(CHECK_HOLD_GROUPS)
	@echo "== port hold cells by endpoint group on $(CHECK_STAGE) data, at FF"
	@status=0; \
	for context in alone flat; do \
	  jobs=; \
	  for mode in $(CHECK_MODES); do \
	    $(call hold_groups_session,$$context,$$mode,$(CHECK_HOLD_GROUPS)) \
	      > $(CHECK_HOLD_GROUPS)/$${context}_$$mode.log 2>&1 & \
	    jobs="$$jobs $$!"; \
	  done; \
	  for job in $$jobs; do wait $$job || status=1; done; \
	done; \
	for level in $(LEVELS); do \
	  $(check_env_shell) CHECK_OUT=$(CHECK_HOLD_GROUPS) CHECK_STAGE=$(CHECK_STAGE) \
	    $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/hold_cell_ends.tcl > $(CHECK_HOLD_GROUPS)/ends_$$level.log 2>&1 || status=1; \
	done; \
	for context in alone flat; do \
	  for mode in $(CHECK_MODES); do \
	    grep -h '^FAIL\|^note\|^alone\|^flat\|^  ' $(CHECK_HOLD_GROUPS)/$${context}_$$mode.log; \
	  done; \
	done; \
	grep -h '^FAIL\|^hold_cell_ends' $(CHECK_HOLD_GROUPS)/ends_*.log; \
	exit $$status

# Flat timing without the groups of the port alone must stop
test-check-hold-groups: check-data
	@rm -rf $(CHECK_TEST)/hold_groups
	@mkdir -p $(CHECK_TEST)/hold_groups
	$(call check_expect_failure,port hold groups in flat timing before the port alone,$(CHECK_TEST)/hold_groups/flat.log,^FAIL hold_groups/flat/func/ff .*groups_func.txt is missing,\
	  $(call hold_groups_session,flat,func,$(CHECK_TEST)/hold_groups))
	@$(call hold_groups_session,alone,func,$(CHECK_TEST)/hold_groups) > $(CHECK_TEST)/hold_groups/alone.log 2>&1 || \
	  { tail -5 $(CHECK_TEST)/hold_groups/alone.log; exit 1; }
	$(call check_expect_failure,port hold groups in the open timer that leaves nets across partition edges without wires,$(CHECK_TEST)/hold_groups/open_timer.log,^FAIL hold_groups/flat/func/ff the nets across the partitions,\
	  env FLOW_ROOT=$(CURDIR) CHECK_CONTEXT=flat CHECK_MODE=func CHECK_CORNER=FF CHECK_DATA=$(CHECK_DATA) \
	  CHECK_OUT=$(CHECK_TEST)/hold_groups sta -no_init -exit $(CHECK_SCRIPTS)/hold_groups.tcl)

test-checks: test-check-hold-groups
.PHONY: check-hold-groups test-check-hold-groups

# Proof that each flit count adds its registered notice modulo 2^32 and that the core
# reset clears it, on the control block
FLITS_WRAP = FLITS_WRAP_RTL=rtl yosys -q -c scripts/checks/flits_wrap.tcl

.PHONY: check-flits-wrap test-check-flits-wrap

check-flits-wrap:
	@echo "== flit count proof: aff_top_control"
	@$(FLITS_WRAP)

# Run the proof on two broken copies, each of which must fail on its own line: bit 24 of
# link 2 held at 0 loses the carry into the top byte, bit 31 of link 0 held at 1 never wraps
test-check-flits-wrap:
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

# The partitions' budgets timed at the routed top in the flow's own timer, every
# partition pin at its budget where that is stricter than the real arc
# (flow/common/budgets.tcl), the outputs and the inputs apart. A report, not a
# verdict: flat timing judges the budgets.
CHECK_BUDGET_TIMING := $(CHECK_BUILD)/budget_timing
report-budget-timing: final-mrigal_aff views-aff_port views-aff_release
	@rm -rf $(CHECK_BUDGET_TIMING)
	@mkdir -p $(CHECK_BUDGET_TIMING)
	@echo "== partition budgets at the routed top, in the flow's timer"
	@level=mrigal_aff; $(check_env_shell) FLOW_SDC=$(FLOW_SDC_mrigal_aff) CHECK_OUT=$(CHECK_BUDGET_TIMING) \
	  $(CHECK_LAYOUT) $(CHECK_SCRIPTS)/budget_timing.tcl > $(CHECK_BUDGET_TIMING)/budget_timing.log 2>&1; \
	  status=$$?; grep -h '^budget_timing' $(CHECK_BUDGET_TIMING)/budget_timing.log; \
	  grep -h '^Error\|ERROR' $(CHECK_BUDGET_TIMING)/budget_timing.log; \
	  grep -q '^budget_timing: done' $(CHECK_BUDGET_TIMING)/budget_timing.log && [ $$status -eq 0 ]
.PHONY: report-budget-timing
