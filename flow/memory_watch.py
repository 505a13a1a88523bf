#!/usr/bin/env python3
# ======================================================================
# memory_watch.py    Resident memory of a run's process tree
# ======================================================================

import argparse
import collections
import os
import re
import sys
import time

parser = argparse.ArgumentParser(description="Samples the resident memory of a process and its children")
parser.add_argument("pid", type=int)
parser.add_argument("--every", type=float, default=10.0, help="seconds between samples")
parser.add_argument("--log", required=True)
parser.add_argument("--run-folder", default="build/signoff",
                    help="a process whose folder or arguments lie under this folder is booked to the check named next")
arguments = parser.parse_args()

if not os.path.isdir(f"/proc/{arguments.pid}"):
    sys.exit(f"no process {arguments.pid}")

page_kb = os.sysconf("SC_PAGE_SIZE") // 1024
folder_pattern = re.compile(re.escape(arguments.run_folder.rstrip("/")) + r"[^/]*/[^/\s]+/([A-Za-z_]+)")


def processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as handle:
                fields = handle.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as handle:
                resident = int(handle.read().split()[1]) * page_kb
            with open(f"/proc/{entry}/cmdline", "rb") as handle:
                words = handle.read().replace(b"\0", b" ").decode(errors="replace")
            place = os.readlink(f"/proc/{entry}/cwd")
        except (OSError, IndexError, ValueError):
            continue
        table[int(entry)] = (int(fields[1]), resident, words, place)
    return table


def tree(table, root):
    children = collections.defaultdict(list)
    for pid, (parent, _, _, _) in table.items():
        children[parent].append(pid)
    found, stack = [], [root]
    while stack:
        pid = stack.pop()
        if pid in table:
            found.append(pid)
            stack.extend(children[pid])
    return found


def check_of(words, place):
    for text in (words, place):
        match = folder_pattern.search(text)
        if match:
            return match.group(1)
    return "(run)"


peak_total = 0
peak_by_check = collections.Counter()
with open(arguments.log, "w") as log:
    log.write("# time_s total_gb top_checks\n")
    started = time.time()
    while os.path.isdir(f"/proc/{arguments.pid}"):
        table = processes()
        by_check = collections.Counter()
        for pid in tree(table, arguments.pid):
            _, resident, words, place = table[pid]
            by_check[check_of(words, place)] += resident
        total = sum(by_check.values())
        peak_total = max(peak_total, total)
        for check, resident in by_check.items():
            peak_by_check[check] = max(peak_by_check[check], resident)
        top = " ".join(f"{check}={resident / 2**20:.1f}" for check, resident in by_check.most_common(4))
        log.write(f"{time.time() - started:.0f} {total / 2**20:.2f} {top}\n")
        log.flush()
        time.sleep(arguments.every)
    log.write(f"# peak of the tree {peak_total / 2**20:.2f} GB\n")
    for check, resident in peak_by_check.most_common():
        log.write(f"# peak {check} {resident / 2**20:.2f} GB\n")
