import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, picture, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
layer_properties = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/sg13g2.lyp")

# LAYOUT VIEW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.load_layout(gds, True)
view.load_layer_props(layer_properties)
view.max_hier()

# Fill cells and the lowest layers hide the structure at this size, so only metal from Metal2 up is drawn.
shown = {"Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"}
for node in view.each_layer():
    name = node.name.split(".")[0] if node.name else ""
    node.visible = any(name.startswith(layer) for layer in shown) and "drawing" in (node.name or "drawing")

# PICTURE
cell = view.active_cellview().cell
box = cell.dbbox()
height = int(width * box.height() / box.width())
view.zoom_box(box)
view.save_image(picture, width, height)
if not os.path.exists(picture):
    sys.exit(f"picture: {picture} was not written")
print(f"picture: {picture}, {width} x {height} pixels of {box.width():.1f} x {box.height():.1f} um")
