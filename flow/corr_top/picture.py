# Top placement picture, drawn by KLayout without a display: tiles and SRAMs,
# flops dark, other cells grey, keep-outs hatched, the SRAM straps and pins
import os
import sys

import klayout.db as db
import klayout.lay as lay

table, picture = sys.argv[1:3]
height = int(os.environ.get("PICTURE_HEIGHT", "800"))

colors = {
    "tile": "#c6dbef",
    "sram": "#fdd0a2",
    "keepout": "#e0e0e0",
    "logic": "#a8a8a8",
    "buffer": "#2ca02c",
    "flop": "#303030",
    "clock_gate": "#d62728",
    "Metal5": "#e6550d",
    "pin": "#ff0000",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(colors)}
die = None
with open(table) as rows:
    for line in rows:
        name, *corners = line.split("\t")
        box = db.DBox(*(float(value) for value in corners))
        if name == "die":
            die = box
            continue
        if name == "pin":
            box = box.enlarged(3.0, 3.0)
        top.shapes(layers[name]).insert(box)

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.add_missing_layers()
view.max_hier()
for layer in view.each_layer():
    name = layer.source_name.split(" ")[0]
    layer.fill_color = layer.frame_color = int(colors[name][1:], 16)
    layer.dither_pattern = 0
    layer.width = 0
    if name in ("tile", "sram"):
        layer.frame_color = 0x404040
        layer.width = 1
    if name in ("keepout", "Metal5"):
        layer.dither_pattern = 9
        layer.transparent = True

box = die.enlarged(die.height() * 0.005, die.height() * 0.005)
width = max(1, round(height * box.width() / box.height()))
view.zoom_box(box)
view.save_image_with_options(picture, width, height, 0, 1, 0, box, False)
