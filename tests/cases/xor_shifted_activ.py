"""Bad layout for the base-layer XOR: one inverter's Activ shape moved by 50 nm."""

import sys

import klayout.db as db

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()
activ = layout.find_layer(1, 0)
if activ is None:
    sys.exit(f"no Activ layer in {source}")

# The first inverter in the top cell gets a copy of its cell with one Activ shape moved.
for inst in top.each_inst():
    if inst.cell.name.startswith("sg13g2_inv_1"):
        break
else:
    sys.exit(f"no inverter in {source}")
copy = layout.create_cell(inst.cell.name + "_shifted")
copy.copy_shapes(inst.cell)
# An inner shape, since the rail taps at the cell edge overlap the neighbours' own
outline = inst.cell.bbox(activ).enlarged(-100, -100)
shape = next(shape for shape in copy.shapes(activ).each() if shape.bbox().inside(outline))
shape.transform(db.Trans(db.Vector(50, 0)))
print(f"moved an Activ shape of {inst.cell.name} at {inst.trans} in {target}")
inst.cell_index = copy.cell_index()
layout.write(target)
