#!/usr/bin/env python3
# ----------------------------------------------------------------------
# run_bench.py    Builds and runs the testbench in Verilator
# ----------------------------------------------------------------------

import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Slot length in clk_dsp cycles, by lane count
SLOT_CYCLES = {2: 64, 1: 128}

# Kit cells that the RTL instantiates, from the platform's own models
KIT_CELLS = os.path.expandvars("$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")

WARNINGS = ["-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
            "-Wno-TIMESCALEMOD", "-Wno-ZERODLY"]


def read_design():
    with open(os.path.join(ROOT, "design.json")) as handle:
        design = json.load(handle)
    with open(os.path.join(ROOT, "signoff", "tssb_slice.common.toml"), "rb") as handle:
        config = tomllib.load(handle)
    models = [path for macro in config.get("macro", []) for path in macro.get("model", [])]
    return design, models


def build(design, models, lanes, folder, jobs):
    bench = design["bench"]
    sources = models + design["files"] + bench["files"]
    defines = []
    if lanes == 2:
        sources.append("tb/tssb_slice_two_lane.sv")
        defines.append("-DTSSB_SLICE_MODULE=tssb_slice_two_lane")
    command = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale") or "1ns/1ps",
               *WARNINGS, "--x-initial", "unique", "--x-assign", "unique",
               "--top-module", bench["top"], "-o", "bench", "--Mdir", os.path.join(folder, "obj"),
               "-j", str(jobs), *defines, "-v", KIT_CELLS, *sources]
    log = os.path.join(folder, "build.log")
    started = time.time()
    with open(log, "w") as handle:
        done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                              env=dict(os.environ, MAKEFLAGS=f"-j{jobs}"))
    if done.returncode:
        with open(log) as handle:
            first = next((line for line in handle if line.startswith("%Error")), "see the log")
        sys.exit(f"build failed: {first.strip()} ({log})")
    print(f"built in {time.time() - started:.0f} s: {os.path.join(folder, 'obj', 'bench')}")
    return os.path.join(folder, "obj", "bench")


def run_name(words):
    return ",".join(word.lstrip("+") for word in words) or "default"


def verdict(text, code):
    body = text.split("\n- ", 1)[0] if "BENCH PASS" in text else text
    lines = [line.strip() for line in body.split("\n")
             if line.strip() and not line.startswith(("FIGURE ", "- "))]
    if "BENCH FAIL" in text:
        return re.search(r"BENCH FAIL.*", text)[0]
    if re.search(r"%(Error|Fatal)", text):
        return re.search(r"%(Error|Fatal).*", text)[0]
    if code:
        return f"exit code {code}"
    if not lines or lines[-1] != "BENCH PASS":
        return "no BENCH PASS at the end"
    return None


def run(program, words, period, folder, minutes):
    name = run_name(words)
    safe = re.sub(r"[^\w.,=+-]", "_", name)
    log = os.path.join(folder, f"run.{safe}.log")
    command = [program, "+verilator+seed+1", *words, f"+period_ns={period:g}"]
    try:
        done = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60 * minutes)
        text, code = done.stdout + done.stderr, done.returncode
    except subprocess.TimeoutExpired:
        text, code = f"no verdict after {minutes} minutes", 1
    with open(log, "w") as handle:
        handle.write(text)
    cpu = re.search(r"^- Verilator: cpu ([\d.]+) s", text, re.M)
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)", text, re.M))
    return name, verdict(text, code), float(cpu[1]) if cpu else 0.0, figures, log


def main():
    parser = argparse.ArgumentParser(description="Build the testbench and run it outside sign-off.")
    parser.add_argument("tests", nargs="*", help="runs to do, by test name (default: every run of design.json)")
    parser.add_argument("--lanes", type=int, choices=(1, 2), default=2)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--minutes", type=float, default=10)
    parser.add_argument("--folder", default=os.path.join("build", "bench"),
                        help="build folder, relative to the repository (default: build/bench)")
    options = parser.parse_args()

    design, models = read_design()
    folder = os.path.join(ROOT, options.folder, f"lanes{options.lanes}")
    os.makedirs(folder, exist_ok=True)
    program = build(design, models, options.lanes, folder, options.jobs)

    period = design["clocks"][0]["period_ns"]
    runs = [shlex.split(entry) for entry in design["bench"]["plusargs"]]
    if options.tests:
        runs = [words for words in runs if any(f"+test={name}" in words for name in options.tests)]
        if not runs:
            sys.exit(f"no run is named {', '.join(options.tests)}")

    failed = 0
    total = 0.0
    print(f"{'run':40s} {'cpu s':>7s}  result")
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        jobs = [pool.submit(run, program, words, period, folder, options.minutes) for words in runs]
        for job in jobs:
            name, trouble, cpu, figures, log = job.result()
            total += cpu
            if "cycles_per_block" in figures:
                measured = float(figures["cycles_per_block"])
                print(f"{'':40s} cycles per block {measured:g}")
                if "test=workload" in name and abs(measured - SLOT_CYCLES[options.lanes]) > 0.5 and not trouble:
                    trouble = f"cycles per block {measured:g}, not {SLOT_CYCLES[options.lanes]}"
            failed += bool(trouble)
            print(f"{name:40s} {cpu:7.2f}  {trouble or 'BENCH PASS'}" + (f"  ({log})" if trouble else ""))
    print(f"{len(runs) - failed} passed, {failed} failed, {total:.1f} s of processor time in all")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
