#!/usr/bin/env python3
# ======================================================================
# ci_steps.py    Runs the CI steps and counts the results
# ======================================================================

import os
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SIGNOFF = ["signoff", "run", "signoff/tssb_slice.toml"]

# Step name and command, in order; a later step runs even if an earlier one failed
STEPS = [
    ("model",       ["python3", "-m", "unittest", "-q", "model.test_model"]),
    ("vectors",     ["python3", "tests/cases/gen_vectors.py", "--check"]),
    ("bench",       SIGNOFF + ["--only", "lock,design,bench,coverage", "-j", "4", "--out", "build/ci/bench"]),
    ("mutants",     SIGNOFF + ["--only", "mutants", "-j", "8", "--out", "build/ci/mutants"]),
    ("monitor",     ["make", "monitor-bench", "MONITOR_JOBS=3"]),
    ("layout",      ["make", "ci-layout", "THREADS=8"]),
    ("route",       ["make", "ci-route", "THREADS=8"]),
    ("equivalence", ["make", "equivalence"]),
    ("reset",       ["make", "reset-check"]),
    ("scan",        ["make", "scan-check"]),
]


def main():
    wanted = sys.argv[1:]
    steps = [step for step in STEPS if not wanted or step[0] in wanted]
    unknown = set(wanted) - {name for name, _ in STEPS}
    if unknown:
        sys.exit(f"no CI step is named {', '.join(sorted(unknown))}")
    os.makedirs(os.path.join(ROOT, "build", "ci"), exist_ok=True)

    failed = []
    for name, command in steps:
        log = os.path.join(ROOT, "build", "ci", f"{name}.log")
        started = time.time()
        with open(log, "w") as handle:
            done = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                  stdin=subprocess.DEVNULL)
        seconds = time.time() - started
        with open(log) as handle:
            tail = handle.read().splitlines()[-12:]
        verdict = "PASS" if done.returncode == 0 else f"FAIL (exit {done.returncode})"
        print(f"== {name}: {verdict} in {seconds:.0f} s ({' '.join(command)})")
        for line in tail:
            print(f"   {line}")
        if done.returncode:
            failed.append(name)
        sys.stdout.flush()

    print(f"{len(steps) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
