"""Summary of a global-route congestion report: overflow by direction, by macro and by tile.

usage: python3 scripts/congestion_summary.py CONGESTION_REPORT FLOORPLAN_REPORT [TILE_UM]

The congestion report is the one that global_route -congestion_report_file writes; the
floorplan report (2_floorplan.rpt) gives the macros' boxes. Exits with 2 if either file
can't be read or a violation has no overflow or box.
"""

import collections
import re
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    tile = float(sys.argv[3]) if len(sys.argv) > 3 else 200.0
    macros = {}
    try:
        with open(sys.argv[2]) as floorplan:
            for line in floorplan:
                fields = line.split()
                if len(fields) == 7 and fields[2] in ("R0", "MX", "MY", "R180"):
                    macros[fields[0]] = tuple(float(value) for value in fields[3:7])
        report = open(sys.argv[1]).read()
    except OSError as error:
        print(f"congestion_summary could not run: {error}")
        sys.exit(2)
    if not macros:
        print("congestion_summary could not run: no macro in the floorplan report")
        sys.exit(2)

    total = collections.Counter()
    by_macro = collections.Counter()
    by_tile = collections.Counter()
    for block in report.split("violation type:")[1:]:
        kind = block.split("\n", 1)[0].strip().split()[0].lower()
        overflow = re.search(r"overflow:(\d+)", block)
        box = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", block)
        if not overflow or not box:
            print("congestion_summary could not run: a violation without overflow or box")
            sys.exit(2)
        count = int(overflow.group(1))
        x = (float(box.group(1)) + float(box.group(3))) / 2
        y = (float(box.group(2)) + float(box.group(4))) / 2
        over = [key for key, (x0, y0, x1, y1) in macros.items() if x0 <= x <= x1 and y0 <= y <= y1]
        total[kind] += count
        by_macro[over[0] if over else "cells"] += count
        by_tile[(int(x // tile) * tile, int(y // tile) * tile)] += count

    print(f"overflow {sum(total.values())}: horizontal {total['horizontal']}, vertical {total['vertical']}")
    print("by macro: " + ", ".join(f"{key} {value}" for key, value in by_macro.most_common()))
    print(f"largest {tile:.0f} um tiles (x, y of the lower left corner):")
    for (x, y), value in by_tile.most_common(10):
        print(f"  {x:6.0f} {y:6.0f}  {value}")


if __name__ == "__main__":
    main()
