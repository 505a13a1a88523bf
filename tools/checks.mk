# ======================================================================
# checks.mk    Equivalence, scan shift and reset checks of the netlist
# ======================================================================

EQUIV_TOOL := eqcheck
SIM_TOOL   := poppy

CHECK_DIR     := $(BUILD)/equiv$(LANE_SUFFIX)
CHECK_THREADS ?= 3
comma         := ,

.PHONY: equivalence scan-check reset-check reset-check-rtl reset-check-netlist netlist-checks

netlist-checks: equivalence scan-check reset-check

# ----------------------------------------------------------------------
# Last netlist of the flow
# ----------------------------------------------------------------------

# Point FINAL_DB at the newest stage, or FINAL_NETLIST at a netlist
FINAL_DB      ?= $(FLOW_DIR)/6_final.odb
FINAL_NETLIST ?= $(CHECK_DIR)/netlist/$(notdir $(basename $(FINAL_DB))).v

$(CHECK_DIR)/netlist/%.v: $(FLOW_DIR)/%.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(call run_pnr,checks/write_netlist.tcl,$(@D)/$*.log)

# The leakage recovery's databases lie in a folder of their own
$(CHECK_DIR)/netlist/%.v: $(ECO_DIR)/%.odb checks/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$(abspath $<) NETLIST_OUT=$(abspath $@) \
	  $(call run_pnr,checks/write_netlist.tcl,$(@D)/$*.log)

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

CELL_MODEL_DIR := $(PLATFORM_DIR)/verilog/stdcell
SEQ_MODEL      := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
CELL_MODELS    := $(CHECK_DIR)/cells/asap7_cells.v
MACRO_MODELS   := $(wildcard sim/*.v)

$(CELL_MODELS): checks/cell_models.py
	@mkdir -p $(@D)
	@python3 checks/cell_models.py $@ $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*.v) \
	  $(foreach tag,$(filter-out R,$(VT_TAGS)),--to-suffix _ASAP7_75t_$(tag))

# run_sim FOLDER PASS_LINE ARGUMENTS
define run_sim
	@mkdir -p $(CHECK_DIR)/$(1)
	@start=$$(date +%s); \
	$(SIM_TOOL) sim --threads $(CHECK_THREADS) $(3) > $(CHECK_DIR)/$(1)/sim.log 2>&1; status=$$?; \
	echo "$(1): $$(( $$(date +%s) - start )) s, simulator exit $$status"; \
	if [ $$status -ne 0 ] || ! grep -q "^$(2)" $(CHECK_DIR)/$(1)/sim.log; then \
	  grep -v "warning" $(CHECK_DIR)/$(1)/sim.log | tail -20; echo "$(1): FAIL"; exit 1; \
	fi; \
	grep "^$(2)" $(CHECK_DIR)/$(1)/sim.log
endef

# ----------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------

# The proof refuses paths through links and inputs in its own folder, so
# it runs in the real folder with every input one folder below.
EQUIV_RUN    := $(CHECK_DIR)/proof
EQUIV_JOB    := tools/equivalence.yaml
EQUIV_WALL_S ?= 1800
EQUIV_LIBS   := $(subst $(space),$(comma)$(space),$(patsubst %,'%',$(LIB_FILES) $(MACRO_LIB_FILES)))

equivalence: $(FINAL_NETLIST) $(NETLIST) $(EQUIV_JOB)
	@echo "== equivalence of $(FINAL_NETLIST)"
	@rm -rf $(EQUIV_RUN)
	@mkdir -p $(EQUIV_RUN)/in
	@$(SYNTH_TOOL) ref --top $(DESIGN_TOP) -G LANES=$(LANES) \
	  $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIB_FILES)) \
	  $(addprefix -I ,$(DESIGN_INC)) $(addprefix -D ,$(DESIGN_DEFINES)) \
	  --remove-port scan_out --findings $(EQUIV_RUN)/in/ref.findings \
	  -o $(EQUIV_RUN)/in/ref.v $(DESIGN_FILES) > $(EQUIV_RUN)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_RUN)/ref.log; exit 1; }
	@python3 checks/remove_ports.py $(FINAL_NETLIST) $(EQUIV_RUN)/in/netlist.v \
	  --top $(DESIGN_TOP) --port scan_out
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_RUN)/in/stages
	@sed -e "s|@TOP@|$(DESIGN_TOP)|" -e "s|@LIBERTY@|$(EQUIV_LIBS)|" \
	  -e "s|@THREADS@|$(CHECK_THREADS)|" -e "s|@WALL@|$(EQUIV_WALL_S)|" \
	  $(EQUIV_JOB) > $(EQUIV_RUN)/job.yaml
	@cd $$(readlink -f $(EQUIV_RUN)) && start=$$(date +%s); \
	$(EQUIV_TOOL) --config job.yaml > proof.log 2>&1; status=$$?; \
	echo "equivalence: $$(( $$(date +%s) - start )) s, exit $$status"; \
	grep -h "Verdict" proof.log || tail -20 proof.log; \
	if [ $$status -ne 0 ]; then echo "equivalence: FAIL"; exit 1; fi; \
	echo "equivalence: PASS"

# ----------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------

SCAN_TB     := tests/scan/scan_shift_tb.sv
SCAN_REPORT := $(FLOW_DIR)/reports/3_1_scan_chains.txt

scan-check: $(FINAL_NETLIST) $(CELL_MODELS)
	@echo "== scan shift of $(FINAL_NETLIST)"
	@mkdir -p $(CHECK_DIR)/scan
	@python3 checks/scan_lengths.py --report $(SCAN_REPORT) --netlist $(FINAL_NETLIST) \
	  --output $(CHECK_DIR)/scan/lengths.f
	$(call run_sim,scan,SCAN CHECK PASS,-nospecify $(CELL_MODELS) $(MACRO_MODELS) \
	  $(FINAL_NETLIST) $(SCAN_TB) --top scan_shift_tb -f $(CHECK_DIR)/scan/lengths.f)
	@grep "^chain" $(CHECK_DIR)/scan/sim.log

# ----------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------

RESET_TB  := tests/reset_x/reset_x_tb.sv
RESET_RTL ?= $(DESIGN_FILES)

reset-check: reset-check-rtl reset-check-netlist

reset-check-rtl:
	@echo "== four-state reset of the RTL"
	$(call run_sim,reset_rtl,RESET CHECK PASS,$(RESET_RTL) $(MACRO_MODELS) $(SEQ_MODEL) \
	  $(RESET_TB) --top reset_x_tb)

reset-check-netlist: $(FINAL_NETLIST) $(CELL_MODELS)
	@echo "== four-state reset of $(FINAL_NETLIST)"
	$(call run_sim,reset_netlist,RESET CHECK PASS,-nospecify $(CELL_MODELS) $(MACRO_MODELS) \
	  $(FINAL_NETLIST) $(RESET_TB) --top reset_x_tb)
