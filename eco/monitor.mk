# ======================================================================
# monitor.mk    Patched copy, its tests and its trial synthesis
# ======================================================================

# The released sources stay as they are. The monitor's RTL and model
# changes are a patch that is applied to a copy of the checkout's
# tracked files, which builds in a folder of its own.
MONITOR_PATCH := eco/monitor.patch
MONITOR_ROOT  := $(BUILD)/monitor
MONITOR_SRC   := $(MONITOR_ROOT)/src
MONITOR_SYNTH := $(MONITOR_ROOT)/synth
MONITOR_NETLIST := $(MONITOR_SYNTH)/$(DESIGN_TOP).v

.PHONY: monitor-src monitor-synth monitor-model monitor-bench

monitor-src: $(MONITOR_SRC)/.applied

$(MONITOR_ROOT)/.stamp: FORCE
	@mkdir -p $(MONITOR_ROOT)
	@python3 flow/stamp.py $@ $(MONITOR_PATCH) $(shell git ls-files)

$(MONITOR_SRC)/.applied: $(MONITOR_ROOT)/.stamp
	@rm -rf $(MONITOR_SRC)
	@mkdir -p $(MONITOR_SRC)
	@git ls-files -z | tar --null -T - -c | tar -x -C $(MONITOR_SRC)
	@patch -p1 --no-backup-if-mismatch -s -d $(MONITOR_SRC) < $(MONITOR_PATCH)
	@touch $@
	@echo "== patched copy in $(MONITOR_SRC)"

# Trial synthesis of the patched RTL with the released settings, and
# its counts against the released netlist
monitor-synth: $(MONITOR_SRC)/.applied $(NETLIST)
	@$(MAKE) --no-print-directory -C $(MONITOR_SRC) synth BUILD=$(abspath $(MONITOR_ROOT)) LANES=2
	@echo "released cells $$(grep -c '_ASAP7_75t_\|^  fake' $(NETLIST))"
	@echo "patched cells  $$(grep -c '_ASAP7_75t_\|^  fake' $(MONITOR_NETLIST))"
	@echo "released flops $$(grep -c '^  DFF' $(NETLIST))"
	@echo "patched flops  $$(grep -c '^  DFF' $(MONITOR_NETLIST))"

monitor-model: $(MONITOR_SRC)/.applied
	cd $(MONITOR_SRC) && python3 -m unittest -q model.test_model

# ----------------------------------------------------------------------
# Testbench and unit tests of the patched copy
# ----------------------------------------------------------------------

MONITOR_JOBS    ?= 3
MONITOR_SIGNOFF := $(abspath $(MONITOR_ROOT))/signoff_bench

# Sign-off looks for the lock beside the checkout that it runs in. The copy
# has none beside it, so its lock check has nothing to compare and reports
# lock as not applicable. The lock is therefore checked in this checkout,
# whose signoff/ files the copy must hold unchanged.
monitor-bench: $(MONITOR_SRC)/.applied
	@start=$$(date +%s); \
	signoff run signoff/tssb_slice.toml --only lock --out $(abspath $(MONITOR_ROOT))/signoff_lock \
	  > $(MONITOR_ROOT)/lock.log 2>&1 || { cat $(MONITOR_ROOT)/lock.log; exit 1; }; \
	grep -E "^(PASS|FAIL|N/A) +lock" $(MONITOR_ROOT)/lock.log; \
	for file in $$(git ls-files signoff); do \
	  cmp -s $$file $(MONITOR_SRC)/$$file || { echo "$$file differs in the patched copy"; exit 1; }; \
	done; \
	cd $(MONITOR_SRC) && signoff run signoff/tssb_slice.toml --only lock,design,bench -j $(MONITOR_JOBS) \
	  --out $(MONITOR_SIGNOFF) || exit 1; \
	echo "== patched copy: sign-off bench in $$(( $$(date +%s) - start )) s"
	cd $(MONITOR_SRC) && python3 -m unittest -q model.test_model
	cd $(MONITOR_SRC) && python3 tests/cases/gen_vectors.py --check > $(abspath $(MONITOR_ROOT))/vectors.log \
	  || { tail -20 $(abspath $(MONITOR_ROOT))/vectors.log; exit 1; }
	@echo "== patched copy: vectors equal the model's"
	@$(MAKE) --no-print-directory -C $(MONITOR_SRC) unit-error_power_monitor unit-apb_control \
	  BUILD=$(abspath $(MONITOR_ROOT))
