# ======================================================================
# Makefile    Build stages of the receiver slice
# ======================================================================

SHELL := /bin/bash
empty :=
space := $(empty) $(empty)

DESIGN_JSON ?= design.json
BUILD       ?= build
LANES       ?= 2
THREADS     ?= 8

# The released slice has two lanes; the one-lane variant builds in
# folders of its own
LANE_SUFFIX := $(if $(filter 2,$(LANES)),,_lanes$(LANES))

export DESIGN_TOP     := $(shell python3 flow/design_info.py $(DESIGN_JSON) top)
export DESIGN_FILES   := $(shell python3 flow/design_info.py $(DESIGN_JSON) files)
export DESIGN_INC     := $(shell python3 flow/design_info.py $(DESIGN_JSON) inc)
export DESIGN_DEFINES := $(shell python3 flow/design_info.py $(DESIGN_JSON) defines)
export FLOW_THREADS   := $(THREADS)

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
PDK_DIR      ?= /opt/pdk/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

VT_NAMES := LVT RVT SLVT
VT_TAGS  := L R SL
MACROS   := fakeram7_256x32 fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64

lib_set = $(foreach vt,$(VT_NAMES), \
            $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
            $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

export LIB_FILES       := $(strip $(call lib_set,SS))
export MACRO_LIB_FILES := $(foreach m,$(MACROS),$(LIB_DIR)/$(m).lib)
export TECH_LEF        := $(LEF_DIR)/asap7_tech_1x_201209.lef
export SC_LEFS         := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export MACRO_LEFS      := $(foreach m,$(MACROS),$(LEF_DIR)/$(m).lef)
export PLATFORM_DIR
export SDC_HELPER_DIR  := /opt/signoff

# The platform's small-drive cells crowd pin access. DFFHQx4 and the
# other flops below have no scan twin, so plain flops map to DFFHQN*
# and are swapped to SDFH* after the floorplan.
export DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* \
                         DFFHQx4* DFFLQx4* DFFLQN* DFFASRHQN* DHL* DLL*

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

SDC_FUNC ?= constraints/tssb_slice_func.sdc
export FLOW_SDC := $(abspath $(SDC_FUNC))

include tools/tools.mk

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SYNTH_DIR := $(BUILD)/synth$(LANE_SUFFIX)
NETLIST   := $(SYNTH_DIR)/$(DESIGN_TOP).v
export SYNTH_SDC := $(FLOW_SDC)

SYNTH_INPUTS := $(DESIGN_JSON) $(DESIGN_FILES) $(FLOW_SDC) $(TOOL_FILES) \
                LANES=$(LANES) DONT_USE=$(subst $(space),_,$(DONT_USE_CELLS)) \
                EFFORT=$(SYNTH_EFFORT) LEAK=$(SYNTH_LEAK_PRICE)

.PHONY: FORCE $(addprefix stage-,$(STAGES)) synth synth-counts floorplan place timing picture \
        check-floorplan clean-flow early-placed ci-layout ci signoff vt-mix bump-sources check-sources handoff \
        lane-design
FORCE:

synth: $(NETLIST)

$(NETLIST): $(SYNTH_DIR)/.stamp
	@echo "== synthesis LANES=$(LANES) -> $(SYNTH_DIR)"
	@start=$$(date +%s); \
	$(call run_synth,$(SYNTH_DIR),$(LANES)); \
	echo $$(( $$(date +%s) - start )) > $(SYNTH_DIR)/seconds
	@python3 flow/vt_mix.py $@ | tee $(SYNTH_DIR)/vt_mix.txt

$(SYNTH_DIR)/.stamp: FORCE
	@mkdir -p $(SYNTH_DIR)
	@python3 flow/stamp.py $@ $(SYNTH_INPUTS)

# Cell counts at both lane settings
synth-counts:
	$(MAKE) synth LANES=2
	$(MAKE) synth LANES=1
	@grep -H . $(BUILD)/synth/vt_mix.txt $(BUILD)/synth_lanes1/vt_mix.txt

# ----------------------------------------------------------------------
# Floorplan and placement
# ----------------------------------------------------------------------

FLOW_DIR := $(BUILD)/flow$(LANE_SUFFIX)
export FLOW_LANES := $(LANES)
export FLOW_BUILD := $(abspath $(FLOW_DIR))
export FLOW_NETLIST := $(abspath $(NETLIST))

STAGES := 2_1_floorplan 2_2_scan 2_3_macros 2_4_tap 2_5_pdn 2_6_pins \
          3_1_global_place 3_2_detail_place

script_2_1_floorplan    := flow/floorplan.tcl
script_2_2_scan         := flow/scan_swap.tcl
script_2_3_macros       := flow/macro_place.tcl
script_2_4_tap          := flow/tap.tcl
script_2_5_pdn          := flow/pdn.tcl
script_2_6_pins         := flow/pin_place.tcl
script_3_1_global_place := flow/global_place.tcl
script_3_2_detail_place := flow/detail_place.tcl

extra_3_1_global_place  := flow/scan_stitch.tcl

COMMON_STAGE_INPUTS := flow/common.tcl flow/settings.tcl $(FLOW_SDC) $(TOOL_FILES) \
                       THREADS=$(THREADS) LANES=$(LANES)

STAGE_INPUTS := $(NETLIST) $(patsubst %,$(FLOW_DIR)/%.odb,$(filter-out $(lastword $(STAGES)),$(STAGES)))

define stage_rules
$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/.stamp/$(1)
	@echo "== $(1)"
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@start=$$$$(date +%s); \
	STAGE=$(1) PREVIOUS=$(abspath $(2)) $(call run_pnr,$(script_$(1)),$(FLOW_DIR)/logs/$(1).log); \
	echo $$$$(( $$$$(date +%s) - start )) > $(FLOW_DIR)/logs/$(1).seconds

$(FLOW_DIR)/.stamp/$(1): $(2) FORCE
	@python3 flow/stamp.py $$@ $(2) $(script_$(1)) $(extra_$(1)) $(COMMON_STAGE_INPUTS)
endef

$(foreach i,$(shell seq 1 $(words $(STAGES))), \
  $(eval $(call stage_rules,$(word $(i),$(STAGES)),$(word $(i),$(STAGE_INPUTS)))))

floorplan: $(FLOW_DIR)/2_6_pins.odb
place: $(FLOW_DIR)/3_2_detail_place.odb

# ----------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------

export FAST_LIB_FILES := $(strip $(call lib_set,FF))

SDC_SHIFT ?= constraints/tssb_slice_shift.sdc
export FLOW_SHIFT_SDC := $(abspath $(SDC_SHIFT))

ROUTE_STAGES := 4_1_cts 4_2_post_cts 4_3_shift_hold 5_1_global_route 5_2_shift_hold \
                5_3_detail_route 5_4_route_hold 5_5_route_shift_hold 6_final

script_4_1_cts          := flow/cts.tcl
script_4_2_post_cts     := flow/post_cts.tcl
script_4_3_shift_hold   := flow/shift_hold.tcl
script_5_1_global_route := flow/global_route.tcl
script_5_2_shift_hold   := flow/shift_hold.tcl
script_5_3_detail_route := flow/detail_route.tcl
script_5_4_route_hold   := flow/route_hold.tcl
script_5_5_route_shift_hold := flow/route_hold.tcl
script_6_final          := flow/finish.tcl

ROUTE_COMMON := flow/corners.tcl flow/clock_skew.tcl $(ROUTE_TOOL_FILES)

extra_4_1_cts          := $(ROUTE_COMMON)
extra_4_2_post_cts     := $(ROUTE_COMMON)
extra_4_3_shift_hold   := $(ROUTE_COMMON) $(FLOW_SHIFT_SDC)
extra_5_1_global_route := $(ROUTE_COMMON)
extra_5_2_shift_hold   := $(ROUTE_COMMON) $(FLOW_SHIFT_SDC)
extra_5_3_detail_route := $(ROUTE_COMMON)
extra_5_4_route_hold   := $(ROUTE_COMMON)
extra_5_5_route_shift_hold := $(ROUTE_COMMON) $(FLOW_SHIFT_SDC)
extra_6_final          := $(ROUTE_COMMON)

ROUTE_INPUTS := $(patsubst %,$(FLOW_DIR)/%.odb,$(lastword $(STAGES)) \
                  $(filter-out $(lastword $(ROUTE_STAGES)),$(ROUTE_STAGES)))

$(foreach i,$(shell seq 1 $(words $(ROUTE_STAGES))), \
  $(eval $(call stage_rules,$(word $(i),$(ROUTE_STAGES)),$(word $(i),$(ROUTE_INPUTS)))))

.PHONY: $(addprefix stage-,$(ROUTE_STAGES)) cts route finish shift-timing clock-skew \
        signoff-routed ci-route hold-buffers decap-capacitance

cts: $(FLOW_DIR)/4_3_shift_hold.odb
ROUTED := $(FLOW_DIR)/5_5_route_shift_hold

route: $(ROUTED).odb
finish: $(FLOW_DIR)/6_final.gds

$(addprefix stage-,$(ROUTE_STAGES)): stage-%: $(FLOW_DIR)/%.odb

# Shift timing of the routed layout, on the route's parasitics
SHIFT_REPORT := $(FLOW_DIR)/reports/5_6_shift_timing.txt

shift-timing: $(SHIFT_REPORT)

$(SHIFT_REPORT): $(FLOW_DIR)/.stamp/5_6_shift_timing
	@echo "== routed shift timing"
	@STAGE=5_6_shift_timing PREVIOUS=$(abspath $(ROUTED).odb) \
	  $(call run_pnr,flow/shift_timing.tcl,$(FLOW_DIR)/logs/5_6_shift_timing.log)

$(FLOW_DIR)/.stamp/5_6_shift_timing: $(ROUTED).odb FORCE
	@python3 flow/stamp.py $@ $(ROUTED).odb flow/shift_timing.tcl \
	  $(ROUTE_COMMON) $(FLOW_SHIFT_SDC) $(COMMON_STAGE_INPUTS)

# Clock skew and insertion delay of any stage from the tree on; an
# empty CLOCK_SPEF times on placement estimates
CLOCK_DB   ?= $(FLOW_DIR)/6_final.odb
CLOCK_SPEF ?= $(ROUTED).spef

clock-skew: $(CLOCK_DB)
	@STAGE=clock_skew PREVIOUS=$(abspath $(CLOCK_DB)) CLOCK_SPEF=$(abspath $(CLOCK_SPEF)) \
	  $(call run_pnr,flow/clock_report.tcl,$(FLOW_DIR)/logs/clock_skew.log)
	@cat $(FLOW_DIR)/reports/clock_skew.txt

# Vt mix of the routed netlist, fill, tap and decap cells left out
vt-mix: $(FLOW_DIR)/6_final.odb
	@python3 flow/vt_mix.py $(FLOW_DIR)/6_final.v | tee $(FLOW_DIR)/reports/vt_mix.txt

# Hold buffers of the routed layout and the macro inputs behind them
hold-buffers: $(FLOW_DIR)/6_final.odb
	@set -o pipefail; python3 flow/hold_buffers.py --def $(FLOW_DIR)/6_final.def \
	  $(addprefix --lef ,$(SC_LEFS) $(MACRO_LEFS)) | tee $(FLOW_DIR)/reports/hold_buffers.txt

# Capacitance of the kit's decap cells, of those in the routed layout and
# of its nets, with the typical views
decap-capacitance: $(FLOW_DIR)/6_final.odb
	@set -o pipefail; python3 flow/decap_capacitance.py --pdk $(PDK_DIR) --work $(BUILD)/decap \
	  --def $(FLOW_DIR)/6_final.def --spef $(ROUTED).spef \
	  $(addprefix --liberty ,$(call lib_set,TT)) | tee $(FLOW_DIR)/reports/decap_capacitance.txt

# Supply feed points of sign-off against the routed layout's straps
bump-sources: $(FLOW_DIR)/6_final.odb
	@python3 flow/bump_sources.py --def $(FLOW_DIR)/6_final.def --settings flow/settings.tcl

check-sources: $(FLOW_DIR)/6_final.odb
	@python3 flow/bump_sources.py --def $(FLOW_DIR)/6_final.def --settings flow/settings.tcl --check $(SIGNOFF_LAYOUT)

# GDS of the final layout; the macros have no drawn layout
GDS_CELLS       := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
GDS_ALLOW_EMPTY := fake.*

# gds_rule FOLDER STAGE
define gds_rule
$(1)/$(2).gds: $(1)/$(2).odb flow/gds.py
	@echo "== gds $(2)"
	@python3 flow/gds.py --def $(1)/$(2).def --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(SC_LEFS) $(MACRO_LEFS)) $(addprefix --cells ,$(GDS_CELLS)) \
	  --allow-empty '$(GDS_ALLOW_EMPTY)' --out $$@ > $(1)/logs/$(2)_gds.log 2>&1 \
	  || { tail -5 $(1)/logs/$(2)_gds.log; exit 1; }
endef

$(eval $(call gds_rule,$(FLOW_DIR),6_final))

# ----------------------------------------------------------------------
# Leakage recovery ECO
# ----------------------------------------------------------------------

# The ECO works on the routed database in a folder of its own. LVT and
# SLVT cells with slack take their higher-Vt twins in place, judged in the
# functional mode (7_1) and then in scan shift (7_2), whose database is
# the recovered layout. Wires and parasitics of the route stand.
ECO_DIR         := $(BUILD)/eco$(LANE_SUFFIX)
ECO_FINAL       := 7_2_leakage
ECO_REPORT      := $(ECO_DIR)/reports/7_leakage_vt.txt
ECO_TIMING      := $(ECO_DIR)/reports/7_3_leakage_timing.txt
TT_LIB_FILES    := $(strip $(call lib_set,TT))
ROUTED_SPEF     := $(ROUTED).spef

# eco_stage STAGE SCRIPT PREVIOUS EXTRA_INPUTS
define eco_stage
$(ECO_DIR)/$(1).odb: $(ECO_DIR)/.stamp/$(1)
	@echo "== $(1)"
	@mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	@start=$$$$(date +%s); \
	STAGE=$(1) PREVIOUS=$(abspath $(3)) FLOW_BUILD=$(abspath $(ECO_DIR)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF)) \
	ROUTED_SHIFT_REPORT=$(abspath $(SHIFT_REPORT)) $(call run_pnr,$(2),$(ECO_DIR)/logs/$(1).log); \
	echo $$$$(( $$$$(date +%s) - start )) > $(ECO_DIR)/logs/$(1).seconds

$(ECO_DIR)/.stamp/$(1): $(3) $(4) FORCE
	@python3 flow/stamp.py $$@ $(3) $(2) $(4) $(ROUTE_COMMON) $(COMMON_STAGE_INPUTS)
endef

$(eval $(call eco_stage,7_1_leakage,flow/leakage_eco.tcl,$(FLOW_DIR)/6_final.odb,$(ROUTED_SPEF)))
$(eval $(call eco_stage,7_2_leakage,flow/leakage_shift.tcl,$(ECO_DIR)/7_1_leakage.odb,$(ROUTED_SPEF) $(SHIFT_REPORT) $(FLOW_SHIFT_SDC)))
$(eval $(call gds_rule,$(ECO_DIR),$(ECO_FINAL)))

$(ECO_TIMING): $(ECO_DIR)/$(ECO_FINAL).odb flow/leakage_timing.tcl
	@echo "== functional timing after the ECO"
	@STAGE=7_3_leakage_timing PREVIOUS=$(abspath $<) FLOW_BUILD=$(abspath $(ECO_DIR)) ROUTED_SPEF=$(abspath $(ROUTED_SPEF)) \
	  $(call run_pnr,flow/leakage_timing.tcl,$(ECO_DIR)/logs/7_3_leakage_timing.log)

# The own Vt-mix check: shares of the requirements, a pending key on a miss
$(ECO_REPORT): $(ECO_DIR)/$(ECO_FINAL).odb flow/leakage_report.py signoff/pending
	@python3 flow/leakage_report.py --before $(FLOW_DIR)/6_final.v --after $(ECO_DIR)/$(ECO_FINAL).v \
	  $(addprefix --lib ,$(TT_LIB_FILES)) --pending signoff/pending --out $@ > /dev/null || { cat $@; rm -f $@; exit 1; }

.PHONY: eco

eco: $(ECO_DIR)/$(ECO_FINAL).gds $(ECO_TIMING) $(ECO_REPORT)
	@cat $(ECO_REPORT)
	@echo
	@grep -E "^(cells|clock|swapped|taken|spread)" $(ECO_DIR)/reports/7_1_leakage.txt
	@echo "functional:"
	@grep -E "^(setup|hold) wns" $(ECO_TIMING)
	@echo "scan shift:"
	@grep -E "^(setup|hold) wns|^clock swaps" $(ECO_DIR)/reports/7_2_leakage.txt

ROUTED_PICTURE := $(FLOW_DIR)/routed.png

doc/images/routed.png: $(ROUTED_PICTURE)
	mkdir -p doc/images
	cp $(ROUTED_PICTURE) $@

$(ROUTED_PICTURE): $(FLOW_DIR)/6_final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) PICTURE_WIDTH=2700 DEF=$(abspath $(FLOW_DIR)/6_final.def) \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/routed_picture.log 2>&1
	convert $@ -resize 900x -colors 64 $@

# Hand-off views: GDS, LEF, SS and FF Liberty, netlist, SPEF, one SDC of
# each mode and corner, and the Vt mix. The Liberty models come from an
# SDC without set_driving_cell.
VIEW_DIR := $(BUILD)/views$(LANE_SUFFIX)

# The views come from the database after leakage recovery
VIEW_LAYOUT := $(ECO_DIR)/$(ECO_FINAL)
VIEW_MIX    := $(ECO_REPORT)
export VIEW_DB := $(abspath $(VIEW_LAYOUT).odb)

# The run that built the database, named in the delivered SDCs
VIEW_RUN ?= commit $(shell git rev-parse --short HEAD)

VIEW_CORNERS := ss ff
VIEW_MODES   := func shift

VIEW_INPUTS := $(addprefix $(VIEW_LAYOUT),.odb .def .gds .v) $(VIEW_MIX)

.PHONY: views pin-table

handoff: $(VIEW_LAYOUT).gds vt-mix eco
	@$(MAKE) --no-print-directory views

# The views of the database built, which no layout stage rebuilds
views:
	@for file in $(VIEW_INPUTS); do test -f $$file || { echo "views: missing $$file"; exit 1; }; done
	@rm -rf $(VIEW_DIR) && mkdir -p $(VIEW_DIR)/check
	@echo "== views of $(VIEW_LAYOUT), $(VIEW_RUN)"
	@grep -v '^set_driving_cell' $(SDC_FUNC) > $(VIEW_DIR)/check/tssb_slice_liberty.sdc
	@start=$$(date +%s); VIEW=abstract VIEW_DIR=$(abspath $(VIEW_DIR)) STAGE=views \
	  $(call run_pnr,flow/views.tcl,$(VIEW_DIR)/check/abstract.log); \
	  echo "abstract and parasitics: $$(( $$(date +%s) - start )) s" >> $(VIEW_DIR)/check/seconds.txt
	@python3 flow/abstract_outline.py --lef $(VIEW_DIR)/tssb_slice.lef --def $(VIEW_LAYOUT).def \
	  > $(VIEW_DIR)/check/abstract_outline.txt
	@set -e; for corner in $(VIEW_CORNERS); do \
	  start=$$(date +%s); \
	  VIEW=liberty VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEW_DIR)) STAGE=views \
	    VIEW_SDC=$(abspath $(VIEW_DIR))/check/tssb_slice_liberty.sdc \
	    $(call run_pnr,flow/views.tcl,$(VIEW_DIR)/check/liberty_$$corner.log); \
	  echo "liberty $$corner: $$(( $$(date +%s) - start )) s" >> $(VIEW_DIR)/check/seconds.txt; \
	  for mode in $(VIEW_MODES); do \
	    sdc=$$( [ $$mode = func ] && echo $(SDC_FUNC) || echo $(SDC_SHIFT) ); \
	    base=$(VIEW_DIR)/check/$${mode}_$$corner; \
	    start=$$(date +%s); \
	    VIEW=ports VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEW_DIR)) STAGE=views \
	      VIEW_SDC=$(abspath .)/$$sdc VIEW_SLACKS=$(abspath .)/$$base.project.txt \
	      VIEW_ARRIVALS=$(abspath .)/$$base.arrivals.txt VIEW_CLOCKS=$(abspath .)/$$base.clocks.txt \
	      $(call run_pnr,flow/views.tcl,$$base.project.log); \
	    python3 flow/delivered_sdc.py --sdc $$sdc --arrivals $$base.arrivals.txt --corner $$corner \
	      --run "$(VIEW_RUN)" --out $(VIEW_DIR)/tssb_slice_$${mode}_$$corner.sdc; \
	    VIEW=ports VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(VIEW_DIR)) STAGE=views \
	      VIEW_SDC=$(abspath $(VIEW_DIR))/tssb_slice_$${mode}_$$corner.sdc \
	      VIEW_SLACKS=$(abspath .)/$$base.delivered.txt \
	      $(call run_pnr,flow/views.tcl,$$base.delivered.log); \
	    echo "ports $$mode $$corner: $$(( $$(date +%s) - start )) s" >> $(VIEW_DIR)/check/seconds.txt; \
	    python3 checks/compare_port_slacks.py --project $$base.project.txt --delivered $$base.delivered.txt \
	      --log $$base.project.log --log $$base.delivered.log --label "$$mode $$corner" \
	      > $$base.compare.txt || { cat $$base.compare.txt; exit 1; }; \
	    tail -1 $$base.compare.txt; \
	  done; \
	done
	@python3 checks/check_abstract.py --lef $(VIEW_DIR)/tssb_slice.lef --def $(VIEW_LAYOUT).def \
	  > $(VIEW_DIR)/check/abstract.txt || { cat $(VIEW_DIR)/check/abstract.txt; exit 1; }
	@tail -1 $(VIEW_DIR)/check/abstract.txt
	@cp $(VIEW_LAYOUT).gds $(VIEW_DIR)/tssb_slice.gds
	@cp $(VIEW_LAYOUT).v $(VIEW_DIR)/tssb_slice.v
	@cp $(VIEW_MIX) $(VIEW_DIR)/tssb_slice_vt_mix.txt
	@cd $(VIEW_DIR) && ls -l --time-style=+ tssb_slice* | awk '{print $$5, $$6}' | column -t
	@cat $(VIEW_DIR)/check/seconds.txt

# Port groups along each edge, the tables of the integration notes
pin-table:
	@python3 flow/pin_table.py --pins $(FLOW_DIR)/reports/2_6_pins.txt --def $(FLOW_DIR)/2_6_pins.def

# Timing, routing and clock checks of sign-off on the routed DEF
signoff-routed: $(FLOW_DIR)/6_final.gds lane-design
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --only slack,electrical,clocks,routing,placement -j $(THREADS) \
	  --out $(FLOW_DIR)/signoff_routed

# The flow through detailed routing; fails on an unrouted net, a router
# violation, a wire outside the die or negative slack that signoff/pending
# does not list
ci-route: $(FLOW_DIR)/6_final.odb $(SHIFT_REPORT)
	python3 checks/check_route.py --pending signoff/pending \
	  --func $(FLOW_DIR)/reports/6_final.txt --shift $(SHIFT_REPORT) \
	  --violations $(FLOW_DIR)/reports/5_3_route_drc.rpt --def $(FLOW_DIR)/6_final.def

# ----------------------------------------------------------------------
# Reports, picture and checks
# ----------------------------------------------------------------------

TIMING_REPORT := $(FLOW_DIR)/reports/3_timing.txt

timing: $(TIMING_REPORT)

$(TIMING_REPORT): $(FLOW_DIR)/.stamp/3_timing
	@echo "== placed timing"
	@STAGE=3_timing PREVIOUS=$(abspath $(FLOW_DIR)/3_2_detail_place.odb) \
	  $(call run_pnr,flow/report_timing.tcl,$(FLOW_DIR)/logs/3_timing.log)
	@grep -E "^(wns|tns|worst hold)" $@ || true

$(FLOW_DIR)/.stamp/3_timing: $(FLOW_DIR)/3_2_detail_place.odb FORCE
	@python3 flow/stamp.py $@ $(FLOW_DIR)/3_2_detail_place.odb flow/report_timing.tcl $(COMMON_STAGE_INPUTS)

PICTURE := $(FLOW_DIR)/placed.png

picture: $(PICTURE)

doc/images/placed.png: $(PICTURE)
	mkdir -p doc/images
	cp $(PICTURE) $@

$(PICTURE): $(FLOW_DIR)/3_2_detail_place.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE=$(abspath $@) PICTURE_WIDTH=2700 DEF=$(abspath $(FLOW_DIR)/3_2_detail_place.def) \
	  openroad -no_init -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	convert $@ -resize 900x -colors 64 $@

check-floorplan: $(FLOW_DIR)/3_2_detail_place.odb
	python3 checks/check_floorplan.py \
	  --def $(FLOW_DIR)/3_2_detail_place.def --start-def $(FLOW_DIR)/2_6_pins.def \
	  --settings flow/settings.tcl --netlist $(NETLIST) --pending signoff/pending \
	  $(addprefix --lef ,$(SC_LEFS) $(MACRO_LEFS))

clean-flow:
	rm -rf $(FLOW_DIR)

$(addprefix stage-,$(STAGES)): stage-%: $(FLOW_DIR)/%.odb

# ----------------------------------------------------------------------
# CI
# ----------------------------------------------------------------------

# Each lane count is a variant of the same configuration, with its own
# layout files, bump feed and folders; the one-lane variant also has a
# design description that sets its lane count
SIGNOFF_CONFIG  := signoff/tssb_slice.toml
SIGNOFF_VARIANT := -lanes$(LANES)
SIGNOFF_LAYOUT  := signoff/tssb_slice$(SIGNOFF_VARIANT).layout.toml
LANE_DESIGN     := $(if $(filter 2,$(LANES)),$(DESIGN_JSON),$(BUILD)/design$(SIGNOFF_VARIANT).json)
SIGNOFF_ARGS    := -D variant=$(SIGNOFF_VARIANT) -D design=$(LANE_DESIGN) -D layout=$(FLOW_DIR)
LEAKAGE_ARGS    := -D variant=$(SIGNOFF_VARIANT) -D design=$(LANE_DESIGN) -D layout=$(ECO_DIR) \
                   -D routed=$(FLOW_DIR)
SIGNOFF_JOBS    ?= $(THREADS)

$(BUILD)/design-lanes%.json: $(DESIGN_JSON) flow/lane_design.py
	@mkdir -p $(BUILD)
	python3 flow/lane_design.py --design $(DESIGN_JSON) --lanes $* --out $@

lane-design: $(LANE_DESIGN)

early-placed: $(FLOW_DIR)/3_2_detail_place.odb lane-design
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) --early $(FLOW_DIR)/3_2_detail_place.def

ci-layout: timing check-floorplan early-placed

# The whole sign-off: the layout to GDS, the command, and the own checks,
# then the leakage recovery ECO under its own configuration
LEAKAGE_CONFIG := signoff/tssb_slice_leakage.toml

# SIGNOFF_RECORD=--record renews runs/signoff.csv from the run, and
# SIGNOFF_RELEASE=--release applies the release bars on every level
SIGNOFF_RECORD  ?=
SIGNOFF_RELEASE ?=

signoff: finish check-floorplan clock-skew vt-mix check-sources netlist-checks lane-design
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)
	$(MAKE) signoff-leakage
	$(MAKE) signoff-monitor

.PHONY: signoff-leakage signoff-monitor

signoff-leakage: eco
	$(MAKE) --no-print-directory netlist-checks FINAL_DB=$(ECO_DIR)/$(ECO_FINAL).odb
	signoff run $(LEAKAGE_CONFIG) $(LEAKAGE_ARGS) -j $(SIGNOFF_JOBS) $(SIGNOFF_RELEASE) $(SIGNOFF_RECORD)

# Release 2.1's level: the monitor ECO, its own checks, its whole sign-off
# and its views. A failed own check does not stop the sign-off, so that
# every verdict is read, but it fails the target.
signoff-monitor: monitor-layout
	@status=0; \
	$(MAKE) --no-print-directory monitor-checks || status=1; \
	$(MAKE) --no-print-directory monitor-signoff MONITOR_ARGS="$(MONITOR_ARGS) $(SIGNOFF_RELEASE)" || status=1; \
	$(MAKE) --no-print-directory monitor-views || status=1; \
	exit $$status

# Every CI step runs, and a summary line counts them
ci:
	python3 checks/ci_steps.py

# ----------------------------------------------------------------------
# Netlist checks
# ----------------------------------------------------------------------

include tools/checks.mk

# ----------------------------------------------------------------------
# Unit tests
# ----------------------------------------------------------------------

include tools/units.mk

# ----------------------------------------------------------------------
# Monitor ECO
# ----------------------------------------------------------------------

include eco/monitor.mk

include eco/monitor_flow.mk

include eco/monitor_checks.mk
