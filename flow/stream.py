"""Stream a routed DEF to GDS with the kit's cell and macro layouts."""

import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tech", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--allow-empty", default="")
    parser.add_argument("--top", required=True)
    parser.add_argument("--ports", type=int, required=True)
    parser.add_argument("def_file")
    parser.add_argument("out_file")
    args = parser.parse_args()

    # The LEF and map paths are given whole, because the technology's own
    # paths count from the DEF's folder and a miss only warns.
    tech = db.Technology()
    tech.load(args.tech)
    options = tech.load_layout_options
    options.lefdef_config.map_file = args.map
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"no cell {args.top} in {args.def_file}")

    # Cells from LEF carry only pins and obstructions: empty them, keep the vias,
    # and fill them from the GDS files.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for gds in args.gds:
        layout.read(gds)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(args.top).copy_tree(top)

    errors = 0
    allowed = re.compile(args.allow_empty) if args.allow_empty else None
    for cell in result.each_cell():
        if cell.is_empty() and not (allowed and allowed.match(cell.name)):
            print(f"error: cell {cell.name} has no layout")
            errors += 1
    for cell in result.top_cells():
        if cell.name != args.top:
            print(f"error: orphan cell {cell.name}")
            errors += 1

    # Every port needs its pin shape and label in the top cell.
    labels = set()
    for layer in result.layer_indexes():
        for shape in result.cell(args.top).shapes(layer).each(db.Shapes.STexts):
            labels.add(shape.text.string)
    print(f"labels in {args.top}: {len(labels)} for {args.ports} ports")
    if len(labels) < args.ports:
        print("error: some ports have no label")
        errors += 1

    result.write(args.out_file)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
