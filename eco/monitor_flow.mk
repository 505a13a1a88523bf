# ======================================================================
# monitor_flow.mk    Layout stages of the monitor ECO
# ======================================================================

# The ECO starts from the recovered two-lane database of release 2.0 and
# builds in a folder of its own, one saved database a stage.
MONITOR_ECO         := $(MONITOR_ROOT)/eco
MONITOR_PROOF       := $(MONITOR_ROOT)/proof
MONITOR_DIFFERENCES := $(MONITOR_ROOT)/differences.txt
MONITOR_PLAN        := $(MONITOR_ECO)/plan.tcl
MONITOR_START       := $(BUILD)/eco/7_2_leakage
MONITOR_FINAL       := 8_9_final

.PHONY: monitor-plan monitor-place monitor-global-route monitor-route monitor-layout monitor-picture

# ----------------------------------------------------------------------
# Patched netlist and its changes
# ----------------------------------------------------------------------

# The monitor's own paths are synthesized tighter than the clock (see the
# constraints file); the rest of the patched netlist only serves the proof.
MONITOR_SYNTH_SDC := constraints/tssb_slice_monitor_synth.sdc

$(MONITOR_NETLIST): $(MONITOR_SRC)/.applied FORCE
	@$(MAKE) --no-print-directory -C $(MONITOR_SRC) synth BUILD=$(abspath $(MONITOR_ROOT)) LANES=2 \
	  SDC_FUNC=$(MONITOR_SYNTH_SDC)

include tools/eco.mk

$(MONITOR_PLAN): $(MONITOR_DIFFERENCES) $(NETLIST) $(MONITOR_NETLIST) $(MONITOR_START).odb \
                 flow/eco_cones.py flow/eco_netlist.py
	@mkdir -p $(MONITOR_ECO)/reports
	@python3 flow/eco_cones.py --released $(NETLIST) --patched $(MONITOR_NETLIST) \
	  --layout $(MONITOR_START).v --differences $(MONITOR_DIFFERENCES) \
	  $(addprefix --liberty ,$(LIB_FILES) $(MACRO_LIB_FILES)) --new-scope u_error_power_monitor \
	  --plan $@.tmp --report $(MONITOR_ECO)/reports/8_0_cones.txt
	@mv $@.tmp $@

monitor-plan: $(MONITOR_PLAN)
	@head -12 $(MONITOR_ECO)/reports/8_0_cones.txt

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

MONITOR_OPTIONS := tools/monitor_options.tcl
MONITOR_COMMON  := flow/monitor_common.tcl flow/monitor_settings.tcl $(MONITOR_OPTIONS) $(ROUTE_COMMON) \
                   $(COMMON_STAGE_INPUTS)

# monitor_stage STAGE SCRIPT PREVIOUS EXTRA_INPUTS
define monitor_stage
$(MONITOR_ECO)/$(1).odb: $(MONITOR_ECO)/.stamp/$(1)
	@echo "== $(1)"
	@mkdir -p $(MONITOR_ECO)/logs $(MONITOR_ECO)/reports
	@start=$$$$(date +%s); \
	STAGE=$(1) PREVIOUS=$(abspath $(3)) FLOW_BUILD=$(abspath $(MONITOR_ECO)) MONITOR_PLAN=$(abspath $(MONITOR_PLAN)) \
	ROUTED_SPEF=$(abspath $(ROUTED_SPEF)) FLOW_TOOL_OPTIONS=$(abspath $(MONITOR_OPTIONS)) \
	$(call run_pnr,$(2),$(MONITOR_ECO)/logs/$(1).log); \
	echo $$$$(( $$$$(date +%s) - start )) > $(MONITOR_ECO)/logs/$(1).seconds

$(MONITOR_ECO)/.stamp/$(1): $(3) $(4) FORCE
	@python3 flow/stamp.py $$@ $(3) $(2) $(4) $(MONITOR_COMMON)
endef

$(eval $(call monitor_stage,8_1_cones,flow/monitor_cones.tcl,$(MONITOR_START).odb,$(MONITOR_PLAN)))
$(eval $(call monitor_stage,8_2_place,flow/monitor_place.tcl,$(MONITOR_ECO)/8_1_cones.odb,))
$(eval $(call monitor_stage,8_3_clock,flow/monitor_clock.tcl,$(MONITOR_ECO)/8_2_place.odb,))
$(eval $(call monitor_stage,8_4_scan,flow/monitor_scan.tcl,$(MONITOR_ECO)/8_3_clock.odb,))
$(eval $(call monitor_stage,8_5_global_route,flow/monitor_global_route.tcl,$(MONITOR_ECO)/8_4_scan.odb,))
$(eval $(call monitor_stage,8_6_route,flow/monitor_route.tcl,$(MONITOR_ECO)/8_5_global_route.odb,))
$(eval $(call monitor_stage,8_7_repair,flow/monitor_repair.tcl,$(MONITOR_ECO)/8_6_route.odb,))
$(eval $(call monitor_stage,8_8_shift_repair,flow/monitor_repair.tcl,$(MONITOR_ECO)/8_7_repair.odb,$(FLOW_SHIFT_SDC)))
$(eval $(call monitor_stage,8_9_final,flow/monitor_final.tcl,$(MONITOR_ECO)/8_8_shift_repair.odb,))
$(eval $(call gds_rule,$(MONITOR_ECO),$(MONITOR_FINAL)))

monitor-place: $(MONITOR_ECO)/8_4_scan.odb
monitor-global-route: $(MONITOR_ECO)/8_5_global_route.odb
monitor-route: $(MONITOR_ECO)/8_6_route.odb
monitor-layout: $(MONITOR_ECO)/$(MONITOR_FINAL).gds

# ----------------------------------------------------------------------
# Picture with the new cells marked
# ----------------------------------------------------------------------

MONITOR_PICTURE := $(MONITOR_ECO)/monitor.png
MONITOR_NEW_PATTERN := ^(eco_|u_error_power_monitor_|clkbuf_monitor_)

$(MONITOR_PICTURE): $(MONITOR_ECO)/$(MONITOR_FINAL).odb flow/monitor_picture.tcl flow/mark_cells.py
	@QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@).raw.png PICTURE_WIDTH=2700 \
	  DEF=$(abspath $(MONITOR_ECO)/$(MONITOR_FINAL).def) \
	  openroad -no_init -exit flow/monitor_picture.tcl > $(MONITOR_ECO)/logs/picture.log 2>&1 \
	  || { tail -20 $(MONITOR_ECO)/logs/picture.log; exit 1; }
	@python3 flow/mark_cells.py --def $(MONITOR_ECO)/$(MONITOR_FINAL).def --picture $@.raw.png \
	  --pattern '$(MONITOR_NEW_PATTERN)' --out $@
	@convert $@ -resize 900x -colors 64 $@

monitor-picture: $(MONITOR_PICTURE)

doc/images/monitor.png: $(MONITOR_PICTURE)
	cp $< $@

# ----------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------

# The monitor's sign-off runs from the patched copy, whose design
# description holds the monitor; its layout paths count from there.
MONITOR_CONFIG      := signoff/tssb_slice_monitor.toml
MONITOR_SIGNOFF_OUT ?= $(abspath $(MONITOR_ROOT))/signoff
MONITOR_ONLY        ?=
MONITOR_ARGS        ?=

.PHONY: monitor-signoff check-monitor-sources

monitor-signoff: $(MONITOR_SRC)/.applied $(MONITOR_ECO)/$(MONITOR_FINAL).gds check-monitor-sources
	cd $(MONITOR_SRC) && signoff run $(MONITOR_CONFIG) $(if $(MONITOR_ONLY),--only $(MONITOR_ONLY)) \
	  $(MONITOR_ARGS) -j $(SIGNOFF_JOBS) --out $(MONITOR_SIGNOFF_OUT) $(SIGNOFF_RECORD)

check-monitor-sources: $(MONITOR_ECO)/$(MONITOR_FINAL).odb
	@python3 flow/bump_sources.py --def $(MONITOR_ECO)/$(MONITOR_FINAL).def --settings flow/settings.tcl \
	  --check signoff/tssb_slice_monitor-lanes2.layout.toml
