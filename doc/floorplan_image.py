# Floorplan picture for the specification, drawn by KLayout from a placed database or DEF
# $PYTHON_EXE doc/floorplan_image.py build/emip/3_place.odb doc/floorplan.png

import os
import re
import subprocess
import sys
import tempfile

import klayout.db as db
import klayout.lay as lay

source, png = sys.argv[1], sys.argv[2]

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
lefs = [f"{platform}/sg13g2_tech.lef", f"{platform}/sg13g2_stdcell.lef"] + [
    f"{sram}/RM_IHPSG13_1P_{size}_c2_bm_bist.lef" for size in ("256x64", "256x48", "64x64")]

# DEF from the database
scratch = tempfile.TemporaryDirectory()
if source.endswith(".odb"):
    script = os.path.join(scratch.name, "write_def.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {os.path.abspath(source)}\nwrite_def {scratch.name}/placed.def\n")
    subprocess.run([os.environ.get("OPENROAD", "openroad"), "-no_init", "-exit", "-threads", "1", script],
                   check=True, stdout=subprocess.DEVNULL)
    source = os.path.join(scratch.name, "placed.def")

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
layout = db.Layout()
layout.read(source, options)
top = layout.top_cell()
micron = round(1 / layout.dbu)

# Drawing layers
styles = {
    "outline": (db.LayerInfo(1000, 0), 0x000000, 0x000000, 1),
    "sparse": (db.LayerInfo(1001, 0), 0xc6d8f2, 0xc6d8f2, 0),
    "cells": (db.LayerInfo(1002, 0), 0x7ea2dc, 0x7ea2dc, 0),
    "dense": (db.LayerInfo(1003, 0), 0x2f5aa8, 0x2f5aa8, 0),
    "mouths": (db.LayerInfo(1004, 0), 0xc8a000, 0xc8a000, 5),
    "macros": (db.LayerInfo(1005, 0), 0x707070, 0xc0c0c0, 0),
    "pin_edges": (db.LayerInfo(1006, 0), 0x202020, 0x202020, 0),
    "pins": (db.LayerInfo(1007, 0), 0xd00000, 0xd00000, 0),
    "labels": (db.LayerInfo(1008, 0), 0x000000, 0x000000, 0),
}
index = {name: layout.layer(style[0]) for name, style in styles.items()}

for shape in top.shapes(layout.find_layer(db.LayerInfo("OUTLINE"))).each():
    top.shapes(index["outline"]).insert(shape)
for layer in layout.layer_indexes():
    name = layout.get_info(layer).name
    if name.endswith(".PIN") and not name.startswith("TopMetal"):
        for shape in top.shapes(layer).each():
            top.shapes(index["pins"]).insert(shape.bbox().enlarged(2 * micron, 2 * micron))

# The DEF reader keeps hard and soft placement blockages on one layer, so the soft ones
# (channel mouths and the corridor of group S) are taken from the DEF text.
for line in open(source):
    found = re.match(r"\s*- PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
    if found:
        x0, y0, x1, y1 = (int(value) for value in found.groups())
        top.shapes(index["mouths"]).insert(db.Box(x0, y0, x1, y1))

# Cell sizes come from the LEF, since a cell's drawn box can be smaller than its site.
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (round(float(words[1]) * micron), round(float(words[3]) * micron))

# Macros with their bank names, pin edge drawn dark
bank_names = [(r"hist(\d)", "H"), (r"mat_a(\d)", "A"), (r"mat_b(\d)", "B"), (r"vec(\d)", "V"), (r"wgt(\d)", "W")]
bin_size = 20 * micron
density = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    x, y = instance.trans.disp.x, instance.trans.disp.y
    box = db.Box(0, 0, width, height).transformed(db.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0)).moved(x, y)
    if name.startswith("RM_"):
        top.shapes(index["macros"]).insert(box)
        edge = box.bottom if not instance.trans.is_mirror() else box.top - 6 * micron
        top.shapes(index["pin_edges"]).insert(db.Box(box.left, edge, box.right, edge + 6 * micron))
        continue
    if name.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        continue
    key = (box.center().x // bin_size, box.center().y // bin_size)
    density[key] = density.get(key, 0) + width * height
for (column, row), area in density.items():
    share = area / float(bin_size * bin_size)
    if share < 0.2:
        continue
    level = "dense" if share >= 0.7 else ("cells" if share >= 0.45 else "sparse")
    top.shapes(index[level]).insert(db.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size))

# Bank names at the macro centres, as polygons so that the picture needs no font
font = db.TextGenerator.default_generator()
for line in open(source):
    found = re.match(r"\s*- (\S+) (RM_\S+) \+ \S+ \( (\d+) (\d+) \)", line)
    if not found:
        continue
    instance, master, x, y = found.groups()
    label = next((letter + number.group(1) for pattern, letter in bank_names
                  for number in [re.search(pattern, instance)] if number), None)
    if label is None or master not in sizes:
        continue
    width, height = sizes[master]
    glyphs = font.text(label, layout.dbu, 48)
    centre = glyphs.bbox().center()
    glyphs.move(int(x) + width // 2 - centre.x, int(y) + height // 2 - centre.y)
    top.shapes(index["labels"]).insert(glyphs)

top.clear_insts()
for layer in layout.layer_indexes():
    if layer not in index.values():
        layout.clear_layer(layer)

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
numbers = {style[0].layer: style for style in styles.values()}
layers = view.begin_layers()
while not layers.at_end():
    node = layers.current().dup()
    info, frame, fill, pattern = numbers.get(node.source_layer, (None, 0, 0, 1))
    node.visible = info is not None
    node.frame_color = frame
    node.fill_color = fill
    node.dither_pattern = pattern
    view.set_layer_properties(layers, node)
    layers.next()
view.max_hier()
view.zoom_fit()
view.save_image(png, 1140, 760)
