# ======================================================================
# monitor_checks.mk    Own checks of the monitor ECO database
# ======================================================================

# The checks of release 2.0 run on the ECO's final database. Those of
# the netlist run inside the patched copy, so that they read the release
# 2.1 RTL, with BUILD at the monitor's folder: the copy then finds the
# database in its ECO folder and the patched synthesis in its own.
MONITOR_DB        := $(MONITOR_ECO)/$(MONITOR_FINAL)
MONITOR_CHAINS    := $(MONITOR_ECO)/reports/8_4_scan.txt
MONITOR_CHECK_DIR := $(MONITOR_ROOT)/checks
MONITOR_LIMITS    := eco/monitor_clock_limits.toml

# The copy writes the netlist of the database; another netlist, such as
# a copy with a fault put in, can be named instead
MONITOR_CHECK_NETLIST ?= $(MONITOR_ROOT)/equiv/netlist/$(MONITOR_FINAL).v

MONITOR_COPY := $(MAKE) --no-print-directory -C $(MONITOR_SRC) BUILD=$(abspath $(MONITOR_ROOT)) \
                LANES=2 THREADS=$(THREADS) FINAL_DB=$(abspath $(MONITOR_DB).odb) \
                FINAL_NETLIST=$(abspath $(MONITOR_CHECK_NETLIST))

MONITOR_CHECKS := monitor-equivalence monitor-scan-check monitor-reset-check monitor-clock-skew \
                  monitor-clock-arrival monitor-floorplan monitor-leakage

.PHONY: monitor-checks $(MONITOR_CHECKS)

# A check whose input is missing cannot run, and fails
need = @for file in $(1); do test -s $$file || { echo "$@: FAIL, cannot run without $$file"; exit 1; }; done

# ----------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------

# Every check runs, even after a failure, and each one's time and
# verdict go into the summary.
monitor-checks: $(MONITOR_DB).odb
	@mkdir -p $(MONITOR_CHECK_DIR)
	@rm -f $(MONITOR_CHECK_DIR)/summary.txt
	@echo "== own checks of $(MONITOR_DB).odb"
	@failed=0; \
	for check in $(MONITOR_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$check > $(MONITOR_CHECK_DIR)/$$check.log 2>&1; then \
	    verdict=PASS; \
	  else \
	    verdict=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  printf "%-24s %-5s %6d s\n" $$check $$verdict $$(( $$(date +%s) - start )) \
	    | tee -a $(MONITOR_CHECK_DIR)/summary.txt; \
	done; \
	echo "$$failed of $(words $(MONITOR_CHECKS)) failed, logs in $(MONITOR_CHECK_DIR)"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------
# Netlist checks in the patched copy
# ----------------------------------------------------------------------

# The proof takes its hints from the synthesis that the ECO's cones came
# from, which it must not redo with the copy's own constraints.
monitor-equivalence: $(MONITOR_SRC)/.applied
	$(call need,$(MONITOR_DB).odb $(MONITOR_NETLIST) $(MONITOR_SYNTH)/stages)
	@$(MAKE) --no-print-directory monitor-proof

include tools/eco_checks.mk

# Chain lengths come from the ECO's own chain report
monitor-scan-check: $(MONITOR_SRC)/.applied
	$(call need,$(MONITOR_DB).odb $(MONITOR_CHAINS))
	@$(MONITOR_COPY) scan-check SCAN_REPORT=$(abspath $(MONITOR_CHAINS))

monitor-reset-check: $(MONITOR_SRC)/.applied
	$(call need,$(MONITOR_DB).odb)
	@$(MONITOR_COPY) reset-check

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

monitor-clock-skew: $(MONITOR_SRC)/.applied
	$(call need,$(MONITOR_DB).odb $(MONITOR_DB).spef)
	@mkdir -p $(MONITOR_ROOT)/flow/logs
	@$(MONITOR_COPY) clock-skew CLOCK_DB=$(abspath $(MONITOR_DB).odb) CLOCK_SPEF=$(abspath $(MONITOR_DB).spef)

# SS arrival at every sequential clock pin of the start database and of
# the ECO's, each on its own extracted parasitics
ARRIVAL_DIR := $(MONITOR_CHECK_DIR)/arrivals

monitor-clock-arrival:
	$(call need,$(MONITOR_START).odb $(ROUTED_SPEF) $(MONITOR_DB).odb $(MONITOR_DB).spef $(MONITOR_LIMITS))
	@mkdir -p $(ARRIVAL_DIR)
	@rm -f $(ARRIVAL_DIR)/start.txt $(ARRIVAL_DIR)/eco.txt
	@STAGE=arrivals_start PREVIOUS=$(abspath $(MONITOR_START).odb) CLOCK_SPEF=$(abspath $(ROUTED_SPEF)) \
	  FLOW_BUILD=$(abspath $(ARRIVAL_DIR)) ARRIVALS=$(abspath $(ARRIVAL_DIR))/start.txt \
	  $(call run_pnr,checks/clock_arrivals.tcl,$(ARRIVAL_DIR)/start.log)
	@STAGE=arrivals_eco PREVIOUS=$(abspath $(MONITOR_DB).odb) CLOCK_SPEF=$(abspath $(MONITOR_DB).spef) \
	  FLOW_BUILD=$(abspath $(ARRIVAL_DIR)) ARRIVALS=$(abspath $(ARRIVAL_DIR))/eco.txt \
	  $(call run_pnr,checks/clock_arrivals.tcl,$(ARRIVAL_DIR)/eco.log)
	@set -o pipefail; python3 checks/compare_clock_arrivals.py --start $(ARRIVAL_DIR)/start.txt \
	  --eco $(ARRIVAL_DIR)/eco.txt --limits $(MONITOR_LIMITS) | tee $(ARRIVAL_DIR)/report.txt

# ----------------------------------------------------------------------
# Floorplan, Vt mix and leakage
# ----------------------------------------------------------------------

# The final layout is filled, so its fill and decap cells stay out of
# the utilization
monitor-floorplan:
	$(call need,$(MONITOR_DB).def $(FLOW_DIR)/2_6_pins.def $(MONITOR_NETLIST) $(MONITOR_ECO)/reports/8_0_cones.txt)
	python3 checks/check_floorplan.py --without-fill \
	  --def $(MONITOR_DB).def --start-def $(FLOW_DIR)/2_6_pins.def \
	  --settings flow/settings.tcl --netlist $(MONITOR_NETLIST) --pending signoff/pending \
	  --register-plan $(MONITOR_ECO)/reports/8_0_cones.txt $(addprefix --lef ,$(SC_LEFS) $(MACRO_LEFS))

# Vt mix and TT leakage against the start database, with the cells that
# the ECO marked as new read from its database
MONITOR_NEW_CELLS := $(MONITOR_CHECK_DIR)/new_cells.txt
MONITOR_LEAKAGE   := $(MONITOR_CHECK_DIR)/leakage.txt

monitor-leakage:
	$(call need,$(MONITOR_START).v $(MONITOR_DB).v $(MONITOR_DB).odb)
	@mkdir -p $(MONITOR_CHECK_DIR)
	@rm -f $(MONITOR_NEW_CELLS) $(MONITOR_LEAKAGE)
	@NETLIST_DB=$(abspath $(MONITOR_DB).odb) NEW_CELLS=$(abspath $(MONITOR_NEW_CELLS)) \
	  $(call run_pnr,checks/new_cells.tcl,$(MONITOR_CHECK_DIR)/new_cells.log)
	python3 flow/leakage_report.py --before $(MONITOR_START).v --after $(MONITOR_DB).v \
	  --new-cells $(MONITOR_NEW_CELLS) $(addprefix --lib ,$(TT_LIB_FILES)) \
	  --pending signoff/pending --out $(MONITOR_LEAKAGE)

# ----------------------------------------------------------------------
# Hand-off views of release 2.1
# ----------------------------------------------------------------------

# The views of the monitor ECO's final database come by the same steps as
# release 2.0's (each corner in a session of its own), with the Vt mix
# and TT leakage report of monitor-leakage. Their abstract and timing
# models are then compared with release 2.0's views in $(VIEW_DIR), which
# make handoff builds.
MONITOR_VIEWS := $(MONITOR_ROOT)/views
MONITOR_VIEW_COMPARE := $(MONITOR_VIEWS)/check/compare_release_2.0.txt

.PHONY: monitor-views

monitor-views: $(MONITOR_DB).gds
	$(call need,$(MONITOR_LEAKAGE) $(VIEW_DIR)/tssb_slice.lef $(VIEW_DIR)/tssb_slice_ss.lib $(VIEW_DIR)/tssb_slice_ff.lib)
	@$(MAKE) --no-print-directory views VIEW_LAYOUT=$(MONITOR_DB) VIEW_MIX=$(MONITOR_LEAKAGE) \
	  VIEW_DIR=$(MONITOR_VIEWS) VIEW_RUN="$(VIEW_RUN), monitor ECO"
	@python3 checks/compare_views.py --lef $(VIEW_DIR)/tssb_slice.lef $(MONITOR_VIEWS)/tssb_slice.lef \
	  --liberty ss $(VIEW_DIR)/tssb_slice_ss.lib $(MONITOR_VIEWS)/tssb_slice_ss.lib \
	  --liberty ff $(VIEW_DIR)/tssb_slice_ff.lib $(MONITOR_VIEWS)/tssb_slice_ff.lib \
	  > $(MONITOR_VIEW_COMPARE); status=$$?; cat $(MONITOR_VIEW_COMPARE); exit $$status
