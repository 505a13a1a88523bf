# ======================================================================
# monitor.mk    Patched copy and trial synthesis of the monitor ECO
# ======================================================================

# The released sources stay as they are. The monitor's RTL and model
# changes are a patch that is applied to a copy of the checkout's
# tracked files, which builds in a folder of its own.
MONITOR_PATCH := eco/monitor.patch
MONITOR_ROOT  := $(BUILD)/monitor
MONITOR_SRC   := $(MONITOR_ROOT)/src
MONITOR_SYNTH := $(MONITOR_ROOT)/synth
MONITOR_NETLIST := $(MONITOR_SYNTH)/$(DESIGN_TOP).v

.PHONY: monitor-src monitor-synth monitor-model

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
