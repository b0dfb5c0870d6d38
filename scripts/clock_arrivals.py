#!/usr/bin/env python3
"""Group the clock arrivals of scripts/clock_arrivals.tcl by unit.

usage: clock_arrivals.py ARRIVALS [EARLIER_ARRIVALS]

Prints the spread of the register clock pins (macros left out, as in the own clock
check), its percentiles, and the minimum, mean and maximum of each unit. With a second
file of the same pins from an earlier stage, it also prints how far each pin moved.
Exits with 2 on a line it cannot read. Not a check: it judges nothing.
"""
import collections
import statistics
import sys


def read(path):
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("register", "macro"):
                sys.exit(f"{path}:{number}: cannot read: {line.rstrip()}")
            try:
                arrival = float(fields[0])
            except ValueError:
                sys.exit(f"{path}:{number}: cannot read the arrival: {line.rstrip()}")
            rows[fields[2]] = (arrival, fields[1], fields[3])
    if not rows:
        sys.exit(f"{path}: no pins")
    return rows


def unit(pin):
    parts = pin.split("/")[0].split(".")
    if len(parts) == 1:
        if parts[0].startswith("spare_"):
            return "top: spare flops"
        return "top: " + parts[0].split("[")[0]
    path = parts[:-1]
    return ".".join(path[:3] if path[0] == "u_engine" else path[:2])


def percentile(values, share):
    return values[min(len(values) - 1, int(share * len(values)))]


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    rows = read(sys.argv[1])
    registers = {pin: row for pin, row in rows.items() if row[1] == "register"}
    values = sorted(row[0] for row in registers.values())
    print(f"{len(registers)} register clock pins: {values[0]:.3f} to {values[-1]:.3f} ns, "
          f"spread {values[-1] - values[0]:.3f} ns")
    print("percentiles 1/5/50/95/99: " + " ".join(
        f"{percentile(values, share):.3f}" for share in (0.01, 0.05, 0.5, 0.95, 0.99)))
    groups = collections.defaultdict(list)
    for pin, row in registers.items():
        groups[unit(pin)].append(row[0])
    print(f"{'unit':<40} {'pins':>5} {'min':>6} {'mean':>6} {'max':>6}")
    for name, group in sorted(groups.items(), key=lambda item: statistics.mean(item[1])):
        print(f"{name:<40} {len(group):>5} {min(group):6.3f} {statistics.mean(group):6.3f} {max(group):6.3f}")
    if len(sys.argv) == 3:
        earlier = read(sys.argv[2])
        moves = sorted(row[0] - earlier[pin][0] for pin, row in registers.items() if pin in earlier)
        if not moves:
            sys.exit("no pin in both files")
        print(f"moved since the earlier file ({len(moves)} pins): " + " ".join(
            f"{percentile(moves, share):+.3f}" for share in (0.0, 0.05, 0.5, 0.95)) + f" {moves[-1]:+.3f} ns "
            "(minimum, 5th, 50th, 95th percentile, maximum)")


if __name__ == "__main__":
    main()
