#!/usr/bin/env python3
"""GDS view of emip_top against its LEF abstract: top cell and bounding box."""

import argparse
import re
import subprocess
import sys
import tempfile
from pathlib import Path


def lef_macro(path):
    text = path.read_text()
    macro = re.search(r"^MACRO\s+(\S+)", text, re.M)
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text, re.M)
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", text, re.M)
    if not macro or not size:
        raise ValueError(f"{path}: no MACRO or SIZE")
    x0, y0 = (0.0 - float(origin.group(1)), 0.0 - float(origin.group(2))) if origin else (0.0, 0.0)
    width, height = float(size.group(1)), float(size.group(2))
    return macro.group(1), (x0, y0, x0 + width, y0 + height)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", type=Path)
    parser.add_argument("--design", default="emip_top")
    parser.add_argument("--case", type=Path, help="sed script applied to a copy of the LEF")
    args = parser.parse_args()

    try:
        import klayout.db as db

        gds = args.views / f"{args.design}.gds"
        lef = args.views / f"{args.design}.lef"
        for path in (gds, lef):
            if not path.is_file():
                raise FileNotFoundError(f"no {path}")
        if args.case:
            edited = Path(tempfile.mkdtemp()) / lef.name
            edited.write_text(subprocess.run(["sed", "-f", str(args.case), str(lef)],
                                             check=True, capture_output=True, text=True).stdout)
            lef = edited
        macro, lef_box = lef_macro(lef)

        layout = db.Layout()
        layout.read(str(gds))
        tops = [cell.name for cell in layout.top_cells()]
        box = layout.top_cell().dbbox() if len(tops) == 1 else None
    except Exception as error:
        print(f"check_views.py could not run: {error}")
        return 2

    # Top cell and outline
    misses = []
    if tops != [macro]:
        misses.append(f"top cells {tops}, LEF macro {macro}")
    if box is not None:
        gds_box = (box.left, box.bottom, box.right, box.top)
        tolerance = layout.dbu
        print("GDS bounding box %.3f %.3f %.3f %.3f um, LEF %.3f %.3f %.3f %.3f um" % (gds_box + lef_box))
        if any(abs(a - b) > tolerance for a, b in zip(gds_box, lef_box)):
            misses.append("bounding box differs from the LEF's")

    for miss in misses:
        print(f"  {miss}")
    print(("FAIL" if misses else "PASS") + f" check_views.py {args.views}")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
