"""XOR of two GDS files of emip_top on every layer below Metal1."""

import argparse
import os
import re
import sys
import time

# Metal1 to TopMetal2 with their vias may change in a metal-only respin.
METAL_LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4",
                "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def metal_numbers(layer_properties):
    """GDS layer numbers of the metal stack, from the platform's layer properties."""
    text = open(layer_properties).read()
    numbers = {}
    for name, source in re.findall(r"<name>([^<.]+)\.[^<]*</name>\s*<source>(\d+)/\d+", text):
        numbers.setdefault(name, set()).add(int(source))
    missing = [name for name in METAL_LAYERS if name not in numbers]
    if missing:
        raise RuntimeError(f"{layer_properties} names no layer {', '.join(missing)}")
    return set().union(*(numbers[name] for name in METAL_LAYERS)), numbers


def flat_counts(layout, layer):
    """Shapes on a layer of the top cell, counted through the hierarchy."""
    calls = {layout.top_cell().cell_index(): 1}
    for index in layout.each_cell_top_down():
        count = calls.get(index, 0)
        if not count:
            continue
        for inst in layout.cell(index).each_inst():
            calls[inst.cell_index] = calls.get(inst.cell_index, 0) + count * inst.size()
    return sum(layout.cell(index).shapes(layer).size() * count for index, count in calls.items())


def text_digest(layout, layer):
    """Count and order-free digest of the top cell's texts (string and place) on a layer."""
    import klayout.db as db
    count = 0
    digest = 0
    if not any(next(iter(cell.shapes(layer).each(db.Shapes.STexts)), None)
               for cell in layout.each_cell()):
        return count, digest
    iterator = layout.top_cell().begin_shapes_rec(layer)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        digest = (digest + hash((text.string, text.x, text.y))) & 0xFFFFFFFFFFFFFFFF
        count += 1
        iterator.next()
    return count, digest


def text_mismatches(layouts, indexes):
    """Texts of one file that the other lacks, counted both ways."""
    import collections
    import klayout.db as db
    tallies = []
    for layout, index in zip(layouts, indexes):
        tally = collections.Counter()
        if index is not None:
            iterator = layout.top_cell().begin_shapes_rec(index)
            iterator.shape_flags = db.Shapes.STexts
            while not iterator.at_end():
                text = iterator.shape().text.transformed(iterator.trans())
                tally[(text.string, text.x, text.y)] += 1
                iterator.next()
        tallies.append(tally)
    return sum(((tallies[0] - tallies[1]) + (tallies[1] - tallies[0])).values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lyp", default=os.path.join(os.environ.get("FLOW_HOME", ""),
                                                      "platforms/ihp-sg13g2/sg13g2.lyp"))
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=400.0, help="tile size in um")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    import klayout.db as db

    metals, names = metal_numbers(args.lyp)
    layer_names = {}
    for name, sources in names.items():
        for number in sources:
            layer_names.setdefault(number, name)

    layouts = []
    for path in (args.first, args.second):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            raise RuntimeError(f"{path} has {len(layout.top_cells())} top cells")
        layouts.append(layout)
    first, second = layouts
    if first.top_cell().name != second.top_cell().name:
        raise RuntimeError(f"top cells {first.top_cell().name} and {second.top_cell().name}")

    # Layers below Metal1 in either file
    keys = set()
    for layout in layouts:
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in metals:
                keys.add((info.layer, info.datatype))
    if not keys:
        raise RuntimeError("no layer below Metal1 in either file")

    print(f"{'layer':<22} {'shapes A':>12} {'shapes B':>12} {'XOR':>8}")
    differing = 0
    started = time.time()
    for number, datatype in sorted(keys):
        indexes = [layout.find_layer(number, datatype) for layout in layouts]
        counts = [flat_counts(layout, index) if index is not None else 0
                  for layout, index in zip(layouts, indexes)]
        result = db.Region()
        processor = db.TilingProcessor()
        processor.dbu = first.dbu
        processor.threads = args.threads
        processor.tile_size(args.tile, args.tile)
        for name, layout, index in zip(("a", "b"), layouts, indexes):
            if index is None:
                index = layout.layer(number, datatype)
            processor.input(name, layout, layout.top_cell().cell_index(), index)
        processor.output("x", result)
        processor.queue("_output(x, a ^ b)")
        processor.execute(f"XOR {number}/{datatype}")
        xor = result.count()

        # Texts are no polygons, so they are compared by string and place.
        digests = [text_digest(layout, index) if index is not None else (0, 0)
                   for layout, index in zip(layouts, indexes)]
        if digests[0] != digests[1]:
            xor += text_mismatches(layouts, indexes)
        if xor:
            differing += 1
        label = f"{layer_names.get(number, '?')} {number}/{datatype}"
        print(f"{label:<22} {counts[0]:>12} {counts[1]:>12} {xor:>8}", flush=True)
    print(f"{len(keys)} layers, {differing} differ, {time.time() - started:.0f} s")
    return 1 if differing else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"xor_base_layers could not run: {error}")
        sys.exit(2)
