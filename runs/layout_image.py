# Layout picture for the run records, drawn by KLayout from a DEF

# The DEF and the picture come as -rd source=... and -rd png=... on the command line.
# Macros are grey, pins red and placement blockages yellow. Standard cells are shown as
# their density in 20 um bins, light to dark blue above 20, 45 and 70%. Fill cells are
# left out, so that a routed layout shows its logic.

import os
import pya

platform = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lef")
sram = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef")
lefs = [f"{platform}/sg13g2_tech.lef", f"{platform}/sg13g2_stdcell.lef"] + [
    f"{sram}/RM_IHPSG13_1P_{size}_c2_bm_bist.lef" for size in ("256x64", "256x48", "64x64")]

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.produce_special_routing = False
options.lefdef_config.produce_routing = False
layout = pya.Layout()
layout.read(source, options)
top = layout.top_cell()

# Drawing layers
styles = {
    "outline": (pya.LayerInfo(1000, 0), 0x000000, 0x000000, 1),
    "sparse": (pya.LayerInfo(1005, 0), 0xb8cff0, 0xb8cff0, 0),
    "cells": (pya.LayerInfo(1001, 0), 0x6f97d8, 0x6f97d8, 0),
    "dense": (pya.LayerInfo(1006, 0), 0x1f4f9f, 0x1f4f9f, 0),
    "macros": (pya.LayerInfo(1002, 0), 0x808080, 0xb0b0b0, 0),
    "blockages": (pya.LayerInfo(1003, 0), 0xc8a000, 0xc8a000, 5),
    "pins": (pya.LayerInfo(1004, 0), 0xd00000, 0xd00000, 0),
}
index = {name: layout.layer(style[0]) for name, style in styles.items()}
outline = layout.find_layer(pya.LayerInfo("OUTLINE"))
blockage = layout.find_layer(pya.LayerInfo("PLACEMENT_BLK"))

for shape in top.shapes(outline).each():
    top.shapes(index["outline"]).insert(shape)
if blockage is not None:
    for shape in top.shapes(blockage).each():
        top.shapes(index["blockages"]).insert(shape)
for layer in layout.layer_indexes():
    name = layout.get_info(layer).name
    if name.endswith(".PIN") and not name.startswith("TopMetal"):
        for shape in top.shapes(layer).each():
            top.shapes(index["pins"]).insert(shape.bbox().enlarged(2000, 2000))
# Cell sizes come from the LEF, since a cell's drawn box can be smaller than its site.
sizes = {}
for lef in lefs:
    macro = None
    for line in open(lef):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (round(float(words[1]) / layout.dbu), round(float(words[3]) / layout.dbu))
bin_size = round(20 / layout.dbu)
density = {}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes:
        continue
    width, height = sizes[name]
    x, y = instance.trans.disp.x, instance.trans.disp.y
    box = pya.Box(0, 0, width, height).transformed(pya.Trans(instance.trans.rot, instance.trans.is_mirror(), 0, 0)).moved(x, y)
    if name.startswith("RM_"):
        top.shapes(index["macros"]).insert(box)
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
    top.shapes(index[level]).insert(pya.Box(column * bin_size, row * bin_size, (column + 1) * bin_size, (row + 1) * bin_size))
top.clear_insts()
for layer in layout.layer_indexes():
    if layer not in index.values():
        layout.clear_layer(layer)

view = pya.LayoutView()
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
view.save_image(png, 1200, 800)
