# ======================================================================
# tools.mk    Synthesis and layout tool commands for the Makefile
# ======================================================================

SYNTH_TOOL := gatesyn
PNR_TOOL   := laypnr

SYNTH_EFFORT     ?= medium
SYNTH_LEAK_PRICE ?= 0.04

export SYNTH_EFFORT SYNTH_LEAK_PRICE

TOOL_FILES := tools/synth.tcl

# Options of the layout tool beyond OpenROAD's, read by the routing stages
ROUTE_TOOL_FILES := tools/layout_options.tcl
export FLOW_TOOL_OPTIONS := $(abspath tools/layout_options.tcl)

# run_synth OUT_DIR LANES
define run_synth
	SYNTH_OUT_DIR=$(1) DESIGN_LANES=$(2) $(SYNTH_TOOL) tools/synth.tcl > $(1)/synth.log 2>&1 \
	  || { tail -30 $(1)/synth.log; exit 1; }
endef

# run_pnr SCRIPT LOG
define run_pnr
	$(PNR_TOOL) -exit $(1) > $(2) 2>&1 || { tail -40 $(2); exit 1; }
endef
