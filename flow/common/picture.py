import sys
import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, width = sys.argv[1], sys.argv[2], int(sys.argv[3])

# KINDS
# colour, dither pattern (0 solid, 1 hollow, 2 to 5 hatched), drawing order
styles = {
    "die": (0x404040, 1),
    "macro": (0xc8a2a2, 0),
    "logic": (0x9db4d8, 0),
    "buffer": (0x5c8f5c, 0),
    "flop": (0x3f5f9f, 0),
    "gate": (0xd04040, 0),
    "spare": (0xe8590c, 0),
    "Metal5": (0xd08a20, 1),
    "TopMetal1": (0x2f9e44, 1),
    "pin": (0x000000, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("level")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(styles, start=1)}
with open(boxes_file) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        x1, y1, x2, y2 = (float(value) for value in corners)
        top.shapes(layers[kind]).insert(db.DBox(x1, y1, x2, y2))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.show_layout(layout, False)
view.select_cell(top.cell_index(), index)
view.max_hier()
for kind, (colour, dither) in styles.items():
    props = lay.LayerPropertiesNode()
    props.source = f"{list(styles).index(kind) + 1}/0@{index + 1}"
    props.fill_color = colour
    props.frame_color = colour
    props.dither_pattern = dither
    props.width = 1
    view.insert_layer(view.end_layers(), props)

box = top.dbbox()
height = int(width * box.height() / box.width())
view.resize(width, height)
view.zoom_box(box.enlarged(box.width() / 100, box.height() / 100))
view.save_image(png_file, width, height)
