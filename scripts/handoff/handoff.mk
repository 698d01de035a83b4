# Plain constraints for the hand-off

HANDOFF_SDC_OUT ?= build/handoff_sdc
HANDOFF_SCRIPTS := scripts/handoff
HANDOFF_LEVELS := aff_port aff_release mrigal_aff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss tt ff
HANDOFF_DATA := $(CHECK_BUILD)/data/final
HANDOFF_CASES := $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
  $(foreach corner,$(HANDOFF_CORNERS),$(level).$(mode).$(corner))))
HANDOFF_PYTHON := python3

# Plain SDC of one level in every mode and corner
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_SDC_OUT)/$(1).$(mode).$(corner).sdc))

# Three timer sessions at a time, one thread each
HANDOFF_JOBS := 3
HANDOFF_TIMER := openroad -no_init -no_splash -threads 1 -exit

.PHONY: handoff-sdc check-handoff-sdc test-check-handoff-sdc

# Run one timer script for every level, mode and corner, and fail if one fails
# (arguments: script, output folder, extra environment, in which CASE stands
# for LEVEL.MODE.CORNER)
define handoff_sessions
	@mkdir -p $(2)
	@echo $(HANDOFF_CASES) | xargs -n 1 -P $(HANDOFF_JOBS) sh -c '\
	  if env FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_BUILD) HANDOFF_TOP_FLOW=$(CHECK_TOP_FLOW) HANDOFF_DATA=$(HANDOFF_DATA) HANDOFF_CASE=$$0 \
	    HANDOFF_OUT=$(2) $(3) $(HANDOFF_TIMER) $(1) > $(2)/$$0.log 2>&1; then \
	    grep -h "^session .*: setup\|^plain_sdc" $(2)/$$0.log; \
	  else \
	    grep -h "Error\|ERROR" $(2)/$$0.log | tail -3; echo "== $$0 FAILED, log in $(2)/$$0.log"; exit 1; \
	  fi'
endef

# Apply each source SDC to the routed layout with its parasitics, and write
# it out as plain SDC with every budget's reference resolved
handoff-sdc: check-data
	@echo "== plain SDC of $(HANDOFF_LEVELS), $(HANDOFF_MODES) at $(HANDOFF_CORNERS), in $(HANDOFF_SDC_OUT)"
	$(call handoff_sessions,$(HANDOFF_SCRIPTS)/plain_sdc.tcl,$(HANDOFF_SDC_OUT)/source,HANDOFF_PLAIN=$(HANDOFF_SDC_OUT)/CASE.sdc)

# Time every plain SDC on the same layout and compare it with its source
check-handoff-sdc: handoff-sdc
	@echo "== timing with the plain SDC"
	$(call handoff_sessions,$(HANDOFF_SCRIPTS)/session.tcl,$(HANDOFF_SDC_OUT)/written,HANDOFF_SDC=$(HANDOFF_SDC_OUT)/CASE.sdc)
	@$(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/compare_sdc.py --source $(HANDOFF_SDC_OUT)/source \
	  --written $(HANDOFF_SDC_OUT)/written --plain $(HANDOFF_SDC_OUT) $(HANDOFF_CASES)

# The port's plain SDC at SS with the first link budget 5 ps later
HANDOFF_TEST := $(HANDOFF_SDC_OUT)/test
test-check-handoff-sdc:
	@mkdir -p $(HANDOFF_TEST)
	@test -f $(HANDOFF_SDC_OUT)/aff_port.func.ss.sdc -a -f $(HANDOFF_SDC_OUT)/source/aff_port.func.ss.txt || \
	  { echo "== no plain SDC of aff_port.func.ss, run make handoff-sdc first: FAILED"; exit 1; }
	@sed '0,/^set_input_delay 570.0000 /s//set_input_delay 575.0000 /' $(HANDOFF_SDC_OUT)/aff_port.func.ss.sdc \
	  > $(HANDOFF_TEST)/aff_port.func.ss.sdc
	@! cmp -s $(HANDOFF_SDC_OUT)/aff_port.func.ss.sdc $(HANDOFF_TEST)/aff_port.func.ss.sdc || \
	  { echo "== no link budget of 570 ps to move: FAILED"; exit 1; }
	@diff $(HANDOFF_SDC_OUT)/aff_port.func.ss.sdc $(HANDOFF_TEST)/aff_port.func.ss.sdc | grep '^>' | sed 's/ -clock.* \[get_ports/ ... [get_ports/'
	$(call check_expect_failure,plain SDC comparison with one link budget moved,$(HANDOFF_TEST)/compare.log,^FAIL handoff_sdc/figures/aff_port/func/ss,\
	  { env FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_BUILD) HANDOFF_TOP_FLOW=$(CHECK_TOP_FLOW) HANDOFF_DATA=$(HANDOFF_DATA) HANDOFF_CASE=aff_port.func.ss \
	    HANDOFF_OUT=$(HANDOFF_TEST) HANDOFF_SDC=$(HANDOFF_TEST)/CASE.sdc $(HANDOFF_TIMER) $(HANDOFF_SCRIPTS)/session.tcl \
	    > $(HANDOFF_TEST)/session.log 2>&1 && \
	  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/compare_sdc.py --source $(HANDOFF_SDC_OUT)/source \
	    --written $(HANDOFF_TEST) --plain $(HANDOFF_TEST) aff_port.func.ss; })

# Scan chain order of every routed level, for the hand-off
SCAN_ORDER ?= build/scan_order
.PHONY: scan-order
scan-order:
	@mkdir -p $(SCAN_ORDER)
	@for level in $(HANDOFF_LEVELS); do \
	  folder=$(FLOW_BUILD)/$$level; \
	  if [ $$level = mrigal_aff ]; then folder=$(CHECK_TOP_FLOW); fi; \
	  env FLOW_ROOT=$(CURDIR) FLOW_BUILD=$(FLOW_BUILD) FLOW_LEVEL=$$level FLOW_OUT=$$folder \
	    HANDOFF_SCAN_ORDER=$(SCAN_ORDER)/$$level.scan_chains.txt $(CHECK_LAYOUT) $(HANDOFF_SCRIPTS)/scan_order.tcl \
	    > $(SCAN_ORDER)/$$level.log 2>&1 || { tail -5 $(SCAN_ORDER)/$$level.log; exit 1; }; \
	  grep -h "^scan_order" $(SCAN_ORDER)/$$level.log | tail -n 1; \
	done
