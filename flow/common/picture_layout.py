# Routed layout picture, drawn by KLayout without a display: Metal2 to Metal5
# of the final GDS, the cells left out
import os
import sys

import klayout.db as db
import klayout.lay as lay

gds, picture = sys.argv[1:3]
height = int(os.environ.get("PICTURE_HEIGHT", "900"))

# GDS layer, colour, drawn from the bottom of the list up
metals = {
    "Metal4": ((50, 0), "#ffb060"),
    "Metal2": ((10, 0), "#3070ff"),
    "Metal3": ((30, 0), "#20b050"),
    "Metal5": ((67, 0), "#d02090"),
}

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, False)
view.max_hier()
view.clear_layers()
for name, ((layer, datatype), color) in metals.items():
    node = lay.LayerProperties()
    node.source = f"{layer}/{datatype}@{index + 1}"
    node.name = name
    node.fill_color = int(color[1:], 16)
    node.frame_color = int(color[1:], 16)
    node.dither_pattern = 0
    node.width = 0
    view.insert_layer(view.end_layers(), node)

view.zoom_fit()
box = view.cellview(index).layout().top_cell().dbbox()
width = int(round(height * box.width() / box.height()))
view.save_image(picture, width, height)
print(f"{picture}: {width} x {height} pixels")
