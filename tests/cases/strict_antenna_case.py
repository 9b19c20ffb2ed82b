import os
import re
import sys

import klayout.db as db

if len(sys.argv) != 3 or sys.argv[1] not in ("fault", "clean"):
    sys.exit("usage: strict_antenna_case.py fault|clean OUT.gds")
case, out_path = sys.argv[1], sys.argv[2]

# LAYERS FROM THE KIT
layers_def = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/layers_def.drc")
numbers = {}
with open(layers_def) as deck:
    for line in deck:
        match = re.match(r"^(\w+) = get_polygons\((\d+), (\d+)\)", line)
        if match:
            numbers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
needed = ["activ_drw", "gatpoly_drw", "cont_drw", "metal1_drw", "via1_drw", "metal2_drw",
          "via2_drw", "metal3_drw", "via3_drw", "metal4_drw", "recog_diode"]
missing = [name for name in needed if name not in numbers]
if missing:
    sys.exit("layers_def.drc does not define " + " ".join(missing))

layout = db.Layout()
layout.dbu = 0.001
layer = {name: layout.layer(*numbers[name]) for name in needed}


def box(cell, name, left, bottom, right, top):
    cell.shapes(layer[name]).insert(db.DBox(left, bottom, right, top))


def via_stack(cell, x, y, top_metal):
    # Pads of 0.4 um on 0.19 um cuts, Metal1 up to top_metal
    metals = ["metal1_drw", "metal2_drw", "metal3_drw", "metal4_drw"]
    cuts = ["via1_drw", "via2_drw", "via3_drw"]
    for index in range(top_metal):
        box(cell, metals[index], x - 0.2, y - 0.2, x + 0.2, y + 0.2)
        if index + 1 < top_metal:
            box(cell, cuts[index], x - 0.095, y - 0.095, x + 0.095, y + 0.095)


def gate_with_plate(name, plate):
    # NMOS of W 1.0 um and L 0.13 um, poly contacted above the channel
    cell = layout.create_cell(name)
    box(cell, "activ_drw", 0.0, 0.0, 1.0, 1.0)
    box(cell, "gatpoly_drw", 0.435, -0.2, 0.565, 1.3)
    box(cell, "gatpoly_drw", 0.3, 1.3, 0.7, 1.7)
    box(cell, "cont_drw", 0.42, 1.42, 0.58, 1.58)
    box(cell, "metal1_drw", 0.3, 1.3, 2.0, 1.7)
    via_stack(cell, 1.8, 1.5, 3)
    box(cell, "metal3_drw", 1.6, 1.3, 1.6 + plate, 1.3 + plate)
    return cell


def diode(cell, x, y):
    # n+ diode of sg13g2_antennanp. The deck takes any contacted Activ outside GatPoly of over
    # 0.16 um2 for a diode, and reads the recognition layer only for Ant.g to Ant.i.
    box(cell, "activ_drw", x - 0.39, y - 0.39, x + 0.39, y + 0.39)
    box(cell, "recog_diode", x - 0.41, y - 0.41, x + 0.41, y + 0.41)
    for offset in (-0.17, 0.17):
        box(cell, "cont_drw", x + offset - 0.08, y - 0.08, x + offset + 0.08, y + 0.08)
    box(cell, "metal1_drw", x - 0.3, y - 0.2, x + 0.3, y + 0.2)


# STRUCTURES
# On 0.13 um2 of gate, a 12 um Metal3 plate gives a cumulative Metal3 ratio near
# 1,114, a 5.14 um plate 209.7 (over the limit of 200 but allowed) and a 2 um plate 37.
top = layout.create_cell("strict_antenna_case")
structures = []
if case == "fault":
    structures.append(gate_with_plate("bad_gate", 12.0))

    late_diode = gate_with_plate("late_diode_gate", 12.0)
    diode(late_diode, -2.5, 1.5)
    via_stack(late_diode, -2.5, 1.5, 4)
    box(late_diode, "via3_drw", 2.505, 1.405, 2.695, 1.595)
    box(late_diode, "metal4_drw", -2.7, 1.3, 2.8, 1.7)
    structures.append(late_diode)
else:
    structures.append(gate_with_plate("small_plate_gate", 2.0))
    structures.append(gate_with_plate("standing_gate", 5.14))

protected = gate_with_plate("diode_gate", 12.0)
diode(protected, -1.5, 1.5)
box(protected, "metal1_drw", -1.8, 1.3, 0.4, 1.7)
structures.append(protected)

for index, cell in enumerate(structures):
    top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(db.DVector(30.0 * index, 0.0))))

layout.write(out_path)
for cell in structures:
    print(cell.name)
