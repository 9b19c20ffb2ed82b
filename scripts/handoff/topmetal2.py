import sys

import klayout.db as db

# TopMetal1 and TopMetal2 of the kit's layer map, by GDS layer number.
TOPMETAL1 = 126
TOPMETAL2 = 134

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()

counts = {TOPMETAL1: 0, TOPMETAL2: 0}
boxes = {TOPMETAL1: db.Box(), TOPMETAL2: db.Box()}
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.layer not in counts:
        continue
    shapes = top.begin_shapes_rec(layer_index)
    while not shapes.at_end():
        counts[info.layer] += 1
        boxes[info.layer] += shapes.shape().bbox().transformed(shapes.trans())
        shapes.next()

# A layout without TopMetal1 would mean that the layer numbers are wrong, and
# then the count on TopMetal2 would prove nothing.
print(f"cell\t{top.name}\t{top.dbbox().width():.2f}\t{top.dbbox().height():.2f}")
for layer, name in ((TOPMETAL1, "TopMetal1"), (TOPMETAL2, "TopMetal2")):
    box = boxes[layer].to_dtype(layout.dbu) if counts[layer] else None
    extent = f"{box.left:.2f} {box.bottom:.2f} {box.right:.2f} {box.top:.2f}" if box else "-"
    print(f"layer\t{name}\t{counts[layer]}\t{extent}")
if counts[TOPMETAL1] == 0:
    print("error\tno TopMetal1 shape, so the layer numbers do not fit this layout")
    sys.exit(1)
