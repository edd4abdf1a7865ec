# Placement picture, drawn by KLayout without a display: hardened blocks and
# SRAMs outlined, flops coloured by lag group or dark, other cells grey,
# keep-outs and the Metal4 and Metal5 straps hatched, and the pins
import os
import sys

import klayout.db as db
import klayout.lay as lay

table, picture = sys.argv[1:3]
height = int(os.environ.get("PICTURE_HEIGHT", "800"))

colors = {
    "block": "#c6dbef",
    "sram": "#fdd0a2",
    "keepout": "#e0e0e0",
    "logic": "#d4d4d4",
    "buffer": "#a0a0a0",
    "flop": "#303030",
    "group0": "#1f77b4", "group1": "#ff7f0e", "group2": "#2ca02c", "group3": "#d62728",
    "group4": "#9467bd", "group5": "#8c564b", "group6": "#e377c2", "group7": "#17becf",
    "clock_gate": "#000000",
    "Metal4": "#4060ff",
    "Metal5": "#ffb000",
    "pin": "#ff0000",
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("picture")
layers = {name: layout.layer(index + 1, 0, name) for index, name in enumerate(colors)}
shapes = []
with open(table) as rows:
    for line in rows:
        name, *corners = line.split("\t")
        shapes.append((name, db.DBox(*(float(value) for value in corners))))
die = next(box for name, box in shapes if name == "die")

# Pins are drawn two pixels larger on every side, so that they show at any
# die size
pixel = die.height() / height
for name, box in shapes:
    if name == "die":
        continue
    if name == "pin":
        box = box.enlarged(2 * pixel, 2 * pixel)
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
    if name in ("block", "sram"):
        layer.frame_color = 0x404040
        layer.width = 1
    if name in ("keepout", "Metal4", "Metal5"):
        layer.dither_pattern = 9
        layer.transparent = True

box = die.enlarged(die.height() * 0.005, die.height() * 0.005)
width = max(1, round(height * box.width() / box.height()))
view.zoom_box(box)
view.save_image_with_options(picture, width, height, 0, 1, 0, box, False)
