#!/usr/bin/env python3
# ----------------------------------------------------------------------
# smoke.py    Smoke runs of the slice top against the model
# ----------------------------------------------------------------------

import argparse
import os
import random
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))

import tssb_model as model  # noqa: E402

KIT_CELLS = os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
RTL = ["tssb_pkg", "synchronizer", "clock_gate", "mem_sp_256x32", "mem_sp_32x46", "mem_1r1w_64x64",
       "mem_1r1w_128x64", "apb_slave", "control_regs", "input_framer", "input_buffer", "slot_sequencer",
       "complex_multiplier", "fft_twiddle", "fft_butterfly", "fft64", "spectrum_store", "combiner",
       "output_stage", "error_delay", "update_engine", "tssb_slice"]
MODELS = ["fakeram7_256x32", "fakeram_32x46", "fakeregfile_64x64", "fakeregfile_128x64"]

RUN = model.RUN
ENABLES = model.ENABLE["upper"] | model.ENABLE["lower"]
FREEZES = model.FREEZE["upper"] | model.FREEZE["lower"]


# ======================================================================
# Update rule of the RTL schedule
# ======================================================================

class ScheduleSlice(model.Slice):
    """The model with the rule that the RTL schedule implements: the
    update from block n needs clear freeze tags in slots n+5 to n+7 and
    takes the step exponent sampled at the start of slot n+6."""

    def __init__(self, *args, **kwargs):
        super().__init__(*args, **kwargs)
        self.freeze_record = {}
        self.step_record = {}

    def _slot(self):
        t = self.slot_number
        self.freeze_record[t] = {s: bool(self.control & model.FREEZE[s]) for s in model.SIDEBANDS}
        self.step_record[t] = self.step
        before = self.slot_freeze.get(t - 1)
        if before is not None and t - 2 in self.freeze_record:
            older = self.freeze_record[t - 2]
            self.slot_freeze[t - 1] = {s: before[s] or older[s] for s in model.SIDEBANDS}
        register = self.step
        self.step = self.step_record.get(t - 1, register)
        try:
            super()._slot()
        finally:
            self.step = register
            if before is not None:
                self.slot_freeze[t - 1] = before


# ======================================================================
# Programs
# ======================================================================

class Program:
    """Bench operations, each applied to the model as it is written."""

    def __init__(self, slice_model, rng):
        self.model = slice_model
        self.rng = rng
        self.lines = []
        self.expected = []

    def write(self, address, data):
        error = self.model.apb_write(address, data)
        self.lines.append(f"W {address:03x} {data:08x}")
        self.expected.append(f"W {address:03x} {int(error)}")

    def read(self, address):
        try:
            data, error = self.model.apb_read(address)
        except model.OrderFree:
            # Only used once the pipeline is idle, where the access is allowed
            k, word = (address & 0x1FF) >> 3, (address >> 2) & 1
            sideband = "upper" if address < 0x600 else "lower"
            data, error = model.pack_bin(self.model.coefficients[sideband][k][word]), False
        self.lines.append(f"R {address:03x}")
        self.expected.append(f"R {address:03x} {data:08x} {int(error)}")

    def block(self, gap=0):
        upper = [(self.rng.randint(-48, 47), self.rng.randint(-48, 47)) for _ in range(64)]
        lower = [(self.rng.randint(-48, 47), self.rng.randint(-48, 47)) for _ in range(64)]
        self.model.push_block(upper, lower)
        self.lines.append(f"B {gap}")
        for (ui, uq), (li, lq) in zip(upper, lower):
            packed = (ui & 0xFF) | (uq & 0xFF) << 8 | (li & 0xFF) << 16 | (lq & 0xFF) << 24
            self.lines.append(f"{packed:08x}")

    def idle(self):
        self.lines.append("I")

    def gap(self):
        return self.rng.choice([0, 0, 0, 0, 1, 2, 3, 40, 150])


def load_tables(program):
    rng = program.rng
    for sideband in model.SIDEBANDS:
        base = model.DISPERSION_BASE[sideband]
        for w in range(model.WORDS):
            low = (1024 + rng.randint(-200, 200), rng.randint(-300, 300))
            high = (1024 + rng.randint(-200, 200), rng.randint(-300, 300))
            word = model.pack_dispersion_word(low, high, rng.randint(0, 1))
            program.write(base + 8 * w, word & 0xFFFFFFFF)
            program.write(base + 8 * w + 4, word >> 32)
        base = model.COEFFICIENT_BASE[sideband]
        for k in range(model.POINTS):
            for word in range(2):
                value = (rng.randint(-3000, 3000), rng.randint(-3000, 3000))
                program.write(base + 8 * k + 4 * word, model.pack_bin(value))


def read_coefficients(program):
    for sideband in model.SIDEBANDS:
        base = model.COEFFICIENT_BASE[sideband]
        for k in range(model.POINTS):
            program.read(base + 8 * k)
            program.read(base + 8 * k + 4)


def plain_program(seed):
    """Constant settings, streaming with random gaps between blocks."""
    rng = random.Random(seed)
    program = Program(model.Slice(), rng)
    load_tables(program)
    program.write(model.STEP, 0x0402)
    program.write(model.CONTROL, RUN | ENABLES)
    for _ in range(28):
        program.block(program.gap())
    program.idle()
    program.write(model.CONTROL, RUN | ENABLES | FREEZES)
    read_coefficients(program)
    return program


def rules_program(seed, rule_model):
    """Freeze and step changed between bursts, which the rule decides."""
    rng = random.Random(seed)
    program = Program(rule_model, rng)
    load_tables(program)
    program.write(model.STEP, 0x0301)
    program.write(model.CONTROL, RUN | ENABLES)
    for _ in range(12):
        program.block(program.gap())
    program.idle()
    program.write(model.CONTROL, RUN | ENABLES | model.FREEZE["upper"])
    program.write(model.STEP, 0x0602)
    for _ in range(6):
        program.block(program.gap())
    program.idle()
    program.write(model.CONTROL, RUN | ENABLES)
    program.write(model.STEP, 0x0203)
    for _ in range(12):
        program.block(program.gap())
    program.idle()
    program.write(model.CONTROL, RUN | ENABLES | FREEZES)
    read_coefficients(program)
    return program


# ======================================================================
# Bench
# ======================================================================

def build(folder, jobs, lanes):
    sources = [os.path.join(ROOT, "sim", f"{name}.v") for name in MODELS]
    sources += [os.path.join(ROOT, "rtl", f"{name}.sv") for name in RTL]
    sources.append(os.path.join(ROOT, "tests", "integration", "smoke_tb.sv"))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-TIMESCALEMOD", "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", "smoke_tb", f"-GLANES={lanes}", "-o", "smoke", "--Mdir", os.path.join(folder, "obj"),
               "-j", str(jobs), "-v", KIT_CELLS, *sources]
    log = os.path.join(folder, "build.log")
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT,
                              env=dict(os.environ, MAKEFLAGS=f"-j{jobs}"))
    if done.returncode:
        sys.exit(f"build failed, see {log}")
    return os.path.join(folder, "obj", "smoke")


def run(binary, folder, name, program):
    program_path = os.path.join(folder, f"{name}.program")
    log_path = os.path.join(folder, f"{name}.log")
    with open(program_path, "w") as handle:
        handle.write("\n".join(program.lines) + "\n")
    done = subprocess.run([binary, f"+program={program_path}", f"+log={log_path}", "+verilator+rand+reset+2"],
                          capture_output=True, text=True)
    if done.returncode or not os.path.exists(log_path):
        sys.exit(f"{name}: bench failed\n{done.stdout}{done.stderr}")
    with open(log_path) as handle:
        return [line.split() for line in handle if line.strip()]


def check_schedule(log, lanes):
    """Timing rules of the schedule, on the starts that the top elaborated."""
    value = {f[1]: int(f[2]) for f in log if f[0] == "P"}
    ticks = 3 - lanes
    slot = 64 * ticks
    rules = [
        ("first symbol in slot n+3", value["OUTPUT_START"] + 16 * ticks, ">=", 3 * slot),
        ("last symbol in slot n+3", value["OUTPUT_START"] + 64 * ticks - 1, "<=", 4 * slot - 1),
        ("update write after the combiner read of block n+5",
         value["WRITE_START"] - value["COMBINE_START"], ">=", 5 * slot),
        ("update write before the combiner read of block n+6",
         value["WRITE_START"] - value["COMBINE_START"], "<=", 6 * slot - 3),
        ("copy B read after the previous write", value["UPDATE_LATENCY"], "<=", slot - 3),
        ("error transform input from slot n+FREEZE_FIRST", value["ERROR_START"], ">=",
         value["FREEZE_FIRST"] * slot),
        ("update engine input from slot n+STEP_SLOT", value["UPDATE_START"], ">=",
         value["STEP_SLOT"] * slot),
        ("last write in slot n+7", value["WRITE_START"] + 64 * ticks - 1, "<=", 8 * slot - 1),
    ]
    failures = []
    print("schedule (ticks from the first tick of slot n): " +
          ", ".join(f"{name.lower()} {v}" for name, v in value.items()))
    for label, figure, relation, bound in rules:
        met = figure >= bound if relation == ">=" else figure <= bound
        margin = figure - bound if relation == ">=" else bound - figure
        print(f"  {label}: {figure} {relation} {bound}, margin {margin}")
        if not met:
            failures.append(label)
    return failures


def signed(text, width):
    return model.to_signed(int(text, 16), width)


def compare(name, program, log, closed_slots=0, slot=64):
    failures = []

    # A frozen upper sideband closes its error transform and update engine
    # for exactly the frozen slots, and no other gate.
    gates = {int(f[1]): (int(f[2]), int(f[3])) for f in log if f[0] == "G"}
    for unit, label in enumerate(("forward", "inverse", "error", "update")):
        upper, lower = gates[unit]
        wanted = closed_slots * slot if label in ("error", "update") else 0
        if lower - upper != wanted:
            failures.append(f"{label} gate open {upper} cycles upper, {lower} lower, "
                            f"expected a difference of {wanted}")

    accesses = [" ".join(fields) for fields in log if fields[0] in "WR"]
    if len(accesses) != len(program.expected):
        failures.append(f"{len(accesses)} APB accesses logged, {len(program.expected)} expected")
    for index, (seen, wanted) in enumerate(zip(accesses, program.expected)):
        if seen != wanted:
            failures.append(f"access {index}: {seen} against {wanted}")

    for number, sideband in enumerate(model.SIDEBANDS):
        seen = [(signed(f[2], 10), signed(f[3], 10)) for f in log if f[0] == "D" and f[1] == str(number)]
        wanted = [symbol for _, _, symbol in program.model.outputs[sideband]]
        if len(seen) != len(wanted):
            failures.append(f"{sideband}: {len(seen)} symbols, {len(wanted)} expected")
        mismatches = [i for i, (a, b) in enumerate(zip(seen, wanted)) if a != b]
        if mismatches:
            first = mismatches[0]
            failures.append(f"{sideband}: {len(mismatches)} symbols differ, first {first} "
                            f"(block {first // 32}) {seen[first]} against {wanted[first]}")

    slots, gapped, cycles = [int(v) for v in next(f for f in log if f[0] == "S")[1:]]
    updates = sum(result.updated[s] for result in program.model.slots for s in model.SIDEBANDS)
    symbols = sum(len(program.model.outputs[s]) for s in model.SIDEBANDS)
    print(f"{name}: {slots} slots ({gapped} after a gap), {cycles} cycles, {symbols} symbols, "
          f"{updates} coefficient updates, {len(program.expected)} APB accesses")
    print(f"{name}: gates open (upper, lower) " +
          ", ".join(f"{label} {gates[unit]}" for unit, label in enumerate(("forward", "inverse", "error", "update"))))
    for failure in failures[:12]:
        print(f"  {failure}")
    print(f"{name}: {'FAIL' if failures else 'PASS'}")
    return not failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--spec-rule", action="store_true",
                        help="check the rule run against the unchanged model, which must fail")
    arguments = parser.parse_args()

    folder = os.path.join(ROOT, "build", "rtl_top", f"lanes{arguments.lanes}")
    os.makedirs(folder, exist_ok=True)
    binary = build(folder, arguments.jobs, arguments.lanes)

    plain = plain_program(arguments.seed)
    plain_log = run(binary, folder, "plain", plain)
    broken = check_schedule(plain_log, arguments.lanes)
    print(f"schedule: {'FAIL ' + ', '.join(broken) if broken else 'PASS'}")
    passed = compare("plain", plain, plain_log) and not broken
    rule_model = model.Slice() if arguments.spec_rule else ScheduleSlice()
    rules = rules_program(arguments.seed + 1, rule_model)
    passed &= compare("rules", rules, run(binary, folder, "rules", rules), closed_slots=6,
                      slot=64 * (3 - arguments.lanes))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
