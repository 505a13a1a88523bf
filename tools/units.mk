# ======================================================================
# units.mk    Unit testbench runs of the RTL
# ======================================================================

UNIT_DIR        := $(BUILD)/units
UNIT_VECTORS    := $(UNIT_DIR)/vectors
MONITOR_VECTORS := $(UNIT_DIR)/monitor_vectors
UNIT_SEED       ?= 1

# File list, top and options of each run
unit_fft64_forward_1 := fft64 fft64_tb -G INVERSE=0 -G CHANNELS=1 +vectors=$(UNIT_VECTORS)/fft64_forward_1
unit_fft64_forward_2 := fft64 fft64_tb -G INVERSE=0 -G CHANNELS=2 +vectors=$(UNIT_VECTORS)/fft64_forward_2
unit_fft64_inverse_1 := fft64 fft64_tb -G INVERSE=1 -G CHANNELS=1 +vectors=$(UNIT_VECTORS)/fft64_inverse_1
unit_fft64_inverse_2 := fft64 fft64_tb -G INVERSE=1 -G CHANNELS=2 +vectors=$(UNIT_VECTORS)/fft64_inverse_2
unit_combiner        := combiner combiner_tb +vectors=$(UNIT_VECTORS)/combiner
unit_update_engine   := update_engine update_engine_tb +vectors=$(UNIT_VECTORS)/update_engine
unit_apb_control     := apb_control apb_control_tb +seed=$(UNIT_SEED)
unit_primitives      := primitives primitives_tb
unit_framer_buffer_1 := framer_buffer framer_buffer_tb -G LANES=1 +seed=$(UNIT_SEED)
unit_framer_buffer_2 := framer_buffer framer_buffer_tb -G LANES=2 +seed=$(UNIT_SEED)
unit_error_power_monitor := error_power_monitor error_power_monitor_tb +vectors=$(MONITOR_VECTORS)

UNIT_RUNS := fft64_forward_1 fft64_forward_2 fft64_inverse_1 fft64_inverse_2 combiner \
             update_engine apb_control primitives framer_buffer_1 framer_buffer_2

# The monitor's unit testbench exists only in the copy that the monitor
# patch makes (eco/monitor.mk), so the released checkout runs without it.
ifneq ($(wildcard tests/units/error_power_monitor.f),)
UNIT_RUNS += error_power_monitor
endif

.PHONY: unit-tests $(addprefix unit-,$(UNIT_RUNS))

unit-tests: $(addprefix unit-,$(UNIT_RUNS))
	@echo "unit tests: $(words $(UNIT_RUNS)) runs PASS"

$(UNIT_VECTORS)/done: tests/units/unit_vectors.py model/tssb_model.py
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@python3 tests/units/unit_vectors.py --out $(@D) --seed $(UNIT_SEED) > $(UNIT_DIR)/vectors.log
	@touch $@

$(MONITOR_VECTORS)/done: tests/units/monitor_vectors.py
	@rm -rf $(@D)
	@mkdir -p $(@D)
	@python3 tests/units/monitor_vectors.py --out $(@D) --seed $(UNIT_SEED) > $(UNIT_DIR)/monitor_vectors.log
	@touch $@

unit-error_power_monitor: $(MONITOR_VECTORS)/done

# A run passes when the simulator exits 0 and the bench prints its pass line
$(addprefix unit-,$(UNIT_RUNS)): unit-%: $(UNIT_VECTORS)/done
	@mkdir -p $(UNIT_DIR)/$*
	@$(SIM_TOOL) sim --threads 1 --seed $(UNIT_SEED) -f tests/units/$(word 1,$(unit_$*)).f \
	  --top $(wordlist 2,99,$(unit_$*)) > $(UNIT_DIR)/$*/sim.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -Eq "^(UNIT )?PASS " $(UNIT_DIR)/$*/sim.log; then \
	  grep -v "warning" $(UNIT_DIR)/$*/sim.log | tail -12; echo "$*: FAIL (simulator exit $$status)"; exit 1; \
	fi; \
	echo "$*: $$(grep -E "^(UNIT )?PASS " $(UNIT_DIR)/$*/sim.log)"
