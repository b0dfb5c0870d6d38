"""Spare instances of emip_top whose connections differ between two netlists."""

import argparse
import re
import sys

# The specification's limit for revision B
LIMIT = 30

NAME = r"(?:\\\S+\s|[A-Za-z_][\w$]*)"
INSTANCE = re.compile(rf"^\s*({NAME})\s+({NAME})\s*\((\s*\..*?)\);", re.M | re.S)
PIN = re.compile(rf"\.(\w+)\s*\(\s*({NAME}(?:\s*\[\d+\])?|\d+'[bh][0-9a-fA-F]+)?\s*\)")


def instances(path):
    """Instance name to (cell, {pin: net}) of a flat structural netlist."""
    text = open(path).read()
    found = {}
    for cell, name, pins in INSTANCE.findall(text):
        found[name.strip()] = (cell.strip(), {pin: (net or "").strip() for pin, net in PIN.findall(pins)})
    if not found:
        raise RuntimeError(f"no instance in {path}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--limit", type=int, default=LIMIT)
    parser.add_argument("--pattern", default=r"spare_", help="instance names of spare cells")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first = instances(args.first)
    second = instances(args.second)
    spare = re.compile(args.pattern)
    spares = sorted(name for name in first if spare.match(name))
    if not spares:
        raise RuntimeError(f"no spare instance in {args.first}")

    misses = []
    lost = [name for name in spares if name not in second]
    if lost:
        misses.append(f"{len(lost)} spare instances missing from {args.second}, {lost[0]} first")
    changed = []
    for name in spares:
        if name in lost:
            continue
        cell, pins = first[name]
        new_cell, new_pins = second[name]
        if cell != new_cell:
            misses.append(f"{name} is {new_cell} in place of {cell}")
        moved = sorted(pin for pin in set(pins) | set(new_pins) if pins.get(pin, "") != new_pins.get(pin, ""))
        if moved:
            changed.append(name)
            print(f"{name} ({new_cell}): " + ", ".join(
                f"{pin} {pins.get(pin) or '-'} -> {new_pins.get(pin) or '-'}" for pin in moved))

    print(f"{len(changed)} of {len(spares)} spare instances changed connections, limit {args.limit}")
    if len(changed) > args.limit:
        misses.append(f"{len(changed)} spare instances changed, more than {args.limit}")
    for miss in misses:
        print(f"FAIL {miss}")
    return 1 if misses else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_spare_use could not run: {error}")
        sys.exit(2)
