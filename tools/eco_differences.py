#!/usr/bin/env python3
# ======================================================================
# eco_differences.py    Differing registers from the ECO proof report
# ======================================================================

import json
import sys

report = json.load(open(sys.argv[1]))
comparison = report.get("comparison") or {}
verdict = report.get("verdict")
problems = []
if verdict not in ("EQUIVALENT", "NOT-EQUIVALENT"):
    problems.append(f"verdict {verdict}: {report.get('why')}")
if comparison.get("compare_points_compared") != comparison.get("compare_points_comparable"):
    problems.append(f"{comparison.get('compare_points_compared')} of "
                    f"{comparison.get('compare_points_comparable')} points compared")
if comparison.get("differences_truncated") is not False:
    problems.append("the list of differences is cut short")
if verdict == "NOT-EQUIVALENT" and not comparison.get("differences"):
    problems.append("no difference listed")
if problems:
    sys.exit("eco_differences: " + "; ".join(problems))

print("# Written by tools/eco_differences.py from the register-paired proof")
for difference in comparison.get("differences", []):
    golden = difference["golden"]
    if golden != difference["candidate"]:
        sys.exit(f"eco_differences: {golden} paired with {difference['candidate']}")
    if golden.endswith(":data"):
        print(f"register {golden[:-len(':data')]}")
    elif ":" not in golden:
        print(f"port {golden}")
    else:
        print(f"point {golden}")
