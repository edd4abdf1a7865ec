# Picture of the nets that version 0x02 touched over the AHB logic, drawn by
# KLayout without a display from the table of eco/picture_dump.py
import os
import sys

import klayout.db as db
import klayout.lay as lay

table, picture = sys.argv[1:3]
width = int(os.environ.get("PICTURE_WIDTH", "1600"))

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("eco1")
styles = {
    ("cell", "cell"): ("#d8d8d8", "#a0a0a0"),
    ("cell", "spare"): ("#f5d08a", "#c08a20"),
    ("cell", "used"): ("#e04040", "#a00000"),
    ("wire", "Metal1"): ("#4060c0", "#4060c0"),
    ("wire", "Metal2"): ("#20a040", "#20a040"),
    ("wire", "Metal3"): ("#8030b0", "#8030b0"),
    ("wire", "Metal4"): ("#e07000", "#e07000"),
    ("wire", "Metal5"): ("#000000", "#000000"),
}
layers = {}
window = None
for line in open(table):
    if line.startswith("#"):
        continue
    kind, style, name, x1, y1, x2, y2 = line.rstrip("\n").split("\t")
    box = db.Box(int(x1), int(y1), int(x2), int(y2))
    if kind == "window":
        window = box
        continue
    key = (kind, style)
    if key not in layers:
        layers[key] = (len(layers) + 1, layout.layer(len(layers) + 1, 0))
    top.shapes(layers[key][1]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.show_layout(layout, False)
view.max_hier()
view.clear_layers()
order = sorted(layers, key=lambda key: (key[0] == "wire", key[1]))
for key in order:
    fill, frame = styles[key]
    props = lay.LayerPropertiesNode()
    props.source = f"{layers[key][0]}/0@1"
    props.fill_color = int(fill[1:], 16)
    props.frame_color = int(frame[1:], 16)
    props.dither_pattern = 0
    props.width = 2 if key[0] == "wire" else 1
    view.insert_layer(view.end_layers(), props)
view.zoom_box(db.DBox(window.left / 1000, window.bottom / 1000, window.right / 1000, window.top / 1000))
height = int(width * window.height() / window.width())
view.save_image(picture, width, height)
print(f"picture_nets: {picture}, {width} x {height}")
