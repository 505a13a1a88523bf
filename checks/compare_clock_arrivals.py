#!/usr/bin/env python3
# ======================================================================
# compare_clock_arrivals.py    Clock arrival change between two databases
# ======================================================================

import argparse
import fnmatch
import sys
import tomllib


class InputError(Exception):
    pass


def read_arrivals(path):
    sinks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not lines or not lines[0].startswith("clock"):
        raise InputError(f"{path} is not an arrival list")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split(None, 4)
        if len(fields) != 5:
            raise InputError(f"{path}:{number}: unreadable line")
        clock, kind, new, arrival, pin = fields
        value = None if arrival == "none" else float(arrival)
        sinks[pin] = dict(clock=clock, kind=kind, new=new == "yes", arrival=value)
    if not sinks:
        raise InputError(f"{path} lists no clock pins")
    return sinks


def read_limits(path):
    try:
        with open(path, "rb") as handle:
            settings = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    try:
        section = settings["clock_arrival"]
        return float(section["largest_change_ps"]), section["port_registers"]
    except KeyError as error:
        raise InputError(f"{path} lacks clock_arrival.{error.args[0]}")


def run(args):
    limit, port_patterns = read_limits(args.limits)
    start = read_arrivals(args.start)
    eco = read_arrivals(args.eco)
    faults = []

    # Every sink of the start database must still be there, and timed
    gone = sorted(set(start) - set(eco))
    if gone:
        faults.append(f"{len(gone)} clock pins of the start database are missing, first {gone[0]}")
    untimed = sorted(pin for pin, sink in list(start.items()) + list(eco.items()) if sink["arrival"] is None)
    if untimed:
        faults.append(f"{len(untimed)} clock pins have no arrival, first {untimed[0]}")
    added = sorted(pin for pin in set(eco) - set(start))
    unmarked = [pin for pin in added if not eco[pin]["new"]]
    if unmarked:
        faults.append(f"{len(unmarked)} clock pins are new but their cells are not marked, first {unmarked[0]}")

    changes = []
    for pin in sorted(set(start) & set(eco)):
        before, after = start[pin]["arrival"], eco[pin]["arrival"]
        if before is not None and after is not None:
            changes.append((after - before, pin, start[pin]["kind"], start[pin]["clock"]))
    if not changes:
        raise InputError("no clock pin is timed in both databases")

    def is_port_register(pin):
        return any(fnmatch.fnmatchcase(pin, pattern) for pattern in port_patterns)

    ports = [item for item in changes if is_port_register(item[1])]
    if not ports:
        faults.append(f"no output port register matches {port_patterns}")
    largest = max(changes, key=lambda item: abs(item[0]))
    moved = [item for item in changes if abs(item[0]) >= 0.05]
    over = [item for item in changes if abs(item[0]) > limit]

    # Report
    print(f"Clock arrival at SS, start {args.start}")
    print(f"                    ECO   {args.eco}")
    print()
    print(f"{'sinks':<28} {'count':>7}")
    print(f"{'in both':<28} {len(changes):>7}")
    print(f"{'added by the ECO':<28} {len(added):>7}")
    print(f"{'moved 0.05 ps or more':<28} {len(moved):>7}")
    print()
    print(f"{'group':<28} {'count':>7} {'lowest_ps':>10} {'highest_ps':>10} {'largest_ps':>10}")
    groups = [("every sink", changes), ("output port registers", ports)]
    for kind in ("register", "gate", "macro"):
        groups.append((f"{kind}s", [item for item in changes if item[2] == kind]))
    for label, items in groups:
        if items:
            values = [item[0] for item in items]
            print(f"{label:<28} {len(items):>7} {min(values):>10.3f} {max(values):>10.3f} "
                  f"{max(values, key=abs):>10.3f}")
    if added:
        values = [eco[pin]["arrival"] for pin in added if eco[pin]["arrival"] is not None]
        port_arrivals = [eco[item[1]]["arrival"] for item in ports]
        if values:
            print()
            print(f"new sinks arrive at {min(values):.1f} to {max(values):.1f} ps, "
                  f"the port registers at {min(port_arrivals):.1f} to {max(port_arrivals):.1f} ps"
                  if port_arrivals else f"new sinks arrive at {min(values):.1f} to {max(values):.1f} ps")
    print()
    print("largest changes")
    for change, pin, kind, clock in sorted(changes, key=lambda item: -abs(item[0]))[:10]:
        print(f"  {change:>8.3f} ps  {kind:<8} {pin}")
    if ports:
        port_largest = max(ports, key=lambda item: abs(item[0]))
        print(f"largest port register change {port_largest[0]:.3f} ps at {port_largest[1]}")
    print(f"largest change {largest[0]:.3f} ps at {largest[1]}, limit {limit:.3f} ps")

    if over:
        faults.append(f"{len(over)} clock pins moved by more than {limit:.3f} ps, "
                      f"the largest {largest[0]:.3f} ps at {largest[1]}")
    for fault in faults:
        print(f"FAIL {fault}")
    print("clock arrival: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="arrivals of the start database")
    parser.add_argument("--eco", required=True, help="arrivals of the ECO database")
    parser.add_argument("--limits", required=True, help="settings with the allowed change")
    args = parser.parse_args()
    try:
        return run(args)
    except InputError as error:
        print(f"FAIL {error}")
        print("clock arrival: FAIL")
        return 2


if __name__ == "__main__":
    sys.exit(main())
