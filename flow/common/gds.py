import os
import sys

import pya

# GDS FROM DEF
# The LEFs are given by absolute path, so the DEF may lie anywhere, and every
# LEF cell is then replaced by its GDS.
design = os.environ["DESIGN"]
build_dir = os.environ["BUILD_DIR"]
lefs = os.environ["LEF_FILES"].split()
gds_files = os.environ["GDS_FILES"].split()
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")

technology = pya.Technology()
technology.load(os.path.join(platform_dir, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.map_file = os.path.join(platform_dir, "sg13g2.map")

layout = pya.Layout()
layout.read(os.path.join(build_dir, "final.def"), options)
top_index = layout.cell(design).cell_index()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds_files:
    layout.read(path)

result = pya.Layout()
result.dbu = layout.dbu
top = result.create_cell(design)
top.copy_tree(layout.cell(design))

errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_2P_BITKIT") \
            and not cell.name.startswith("RM_IHPSG13_1P_BITKIT"):
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"ERROR orphan cell {cell.name}")
        errors += 1
result.write(os.path.join(build_dir, "final.gds"))
print(f"gds: {len(list(result.each_cell()))} cells, {errors} errors")
sys.exit(1 if errors else 0)
