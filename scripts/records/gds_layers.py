import sys

import klayout.db as db

# LAYERS THAT DIFFER
# Each layer and datatype of the two top cells, flattened, compared by XOR.
# Prints one line a layer with the area of the difference, and the count of
# layers that differ last.
base_path, revised_path, cell_name = sys.argv[1:4]
layouts = []
for path in (base_path, revised_path):
    layout = db.Layout()
    layout.read(path)
    layouts.append(layout)

def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in
            ((index, layout.get_info(index)) for index in layout.layer_indexes())}

base_layers = layer_map(layouts[0])
revised_layers = layer_map(layouts[1])
differing = 0
for key in sorted(set(base_layers) | set(revised_layers)):
    regions = []
    for layout, layers in ((layouts[0], base_layers), (layouts[1], revised_layers)):
        top = layout.cell(cell_name)
        if top is None:
            sys.exit(f"no cell {cell_name} in a layout")
        if key in layers:
            regions.append(db.Region(top.begin_shapes_rec(layers[key])))
        else:
            regions.append(db.Region())
    difference = regions[0] ^ regions[1]
    area = difference.area() / 1e6
    if not difference.is_empty():
        differing += 1
    print(f"{key[0]}/{key[1]} {'differs' if not difference.is_empty() else 'same'} {area:.3f}")
print(f"layers that differ: {differing}")
