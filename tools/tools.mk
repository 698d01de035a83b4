# Tools of the flow

# Pin the thread count so that runs repeat exactly
FLOW_THREADS := 8

SYNTH := gatesyn
PNR := laypnr
EQUIV := eqcheck
VIEWER := openroad

# Synthesis reads the SDC helpers of the sign-off installation
SYNTH_RUN = $(SYNTH) tools/synth.tcl
SYNTH_SDC_DIR := /opt/signoff
SYNTH_INPUTS := tools/synth.tcl

# Layout runs one Tcl script a stage and exits
# Commands of the layout tool that the flow calls by neutral names
PNR_HOOKS := $(CURDIR)/tools/layout_hooks.tcl
PNR_RUN = FLOW_HOOKS=$(PNR_HOOKS) $(PNR) -no_init -no_splash -threads $(FLOW_THREADS) -exit

# Pictures come from the open viewer, which reads the DEF
VIEW_RUN = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -exit

# GDS is streamed by KLayout, which merges the cells' layouts
STREAM_RUN = klayout -zz -r

# Equivalence of a layout netlist against the RTL
EQUIV_RUN = tools/equiv.sh
EQUIV_INPUTS := tools/equiv.sh
