import os
import sys

import klayout.lay as lay

# LAYOUT PICTURE FROM THE GDS
# The kit's layer colours; fill, pins and text layers hidden, top levels shown.
gds, png, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
platform_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
view = lay.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(os.path.join(platform_dir, "sg13g2.lyp"))
view.max_hier()
view.zoom_fit()
box = view.active_cellview().cell.bbox()
height = max(1, int(width * box.height() / box.width()))
view.save_image(png, width, height)
print(f"picture: {png}, {width} x {height} pixels")
