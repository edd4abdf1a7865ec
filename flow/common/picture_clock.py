# Clock tree picture, drawn by KLayout without a display from the table of
# picture_clock_dump.py: the whole die, an enlarged view round the clock gates
# and ports below it, and the legend
import collections
import os
import sys

import klayout.db as db
import klayout.lay as lay

table, picture = sys.argv[1:3]
width = int(os.environ.get("PICTURE_WIDTH", "2000"))

metals = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5")

# Wire colour by clock and layer, darker and wider on the upper layers
wire_colors = {
    "clk": {"Metal1": "#b8d4f0", "Metal2": "#b8d4f0", "Metal3": "#80b0e4", "Metal4": "#2f6fd0", "Metal5": "#0a1f78"},
    "hclk": {"Metal1": "#f4c0b8", "Metal2": "#f4c0b8", "Metal3": "#ec9080", "Metal4": "#e0301c", "Metal5": "#7a0a0a"},
}
wire_widths = {"Metal1": 1.0, "Metal2": 1.0, "Metal3": 1.5, "Metal4": 3.5, "Metal5": 3.5}
line_width = 1.5
flop_colors = {"clk": "#5080b8", "hclk": "#c05048"}

# Mark of each kind: shape, size in pixels, colour and legend text
marks = {
    "load": ("triangle", 8, "#8c564b", "dummy load"),
    "inverter": ("triangle", 8, "#bcbd22", "inverter"),
    "buffer": ("square", 7, "#2ca02c", "tree buffer"),
    "balance": ("square", 9, "#9467bd", "balance buffer"),
    "eco": ("square", 10, "#e377c2", "ECO sink buffer"),
    "trunk": ("square", 11, "#ff7f0e", "trunk buffer"),
    "gate": ("diamond", 13, "#000000", "clock gate"),
    "sram": ("circle", 16, "#17becf", "SRAM clock pin"),
    "tile": ("circle", 22, "#ffd700", "tile clock pin"),
    "other": ("circle", 8, "#ff00ff", "other clock load"),
}

rows = [line.rstrip("\n").split("\t") for line in open(table)]
design, database = next(row[1:3] for row in rows if row[0] == "database")


def numbers(row, first, count):
    return [float(value) for value in row[first:first + count]]


die = db.DBox(*numbers(next(row for row in rows if row[0] == "die"), 1, 4))
core = db.DBox(*numbers(next(row for row in rows if row[0] == "core"), 1, 4))

# Enlarged view: the clock gates and ports with 60 um round them, up to the
# height of the highest tile or SRAM clock pin, as large as the die's width
# allows and at most four times
window = db.DBox()
for row in rows:
    if row[0] == "port" or (row[0] == "cell" and row[1] == "gate"):
        window += db.DPoint(*numbers(row, 3 if row[0] == "cell" else 2, 2))
for row in rows:
    if row[0] == "sink" and row[1] in ("tile", "sram"):
        window += db.DPoint(window.left, float(row[4]))
window = window.enlarged(60, 60) & die
zoom = min(die.width() / window.width(), 4.0)
enlarge = zoom >= 1.5

# Picture from the top down: title, die, caption, enlarged view, legend
pixel = die.width() * 1.04 / width
margin = die.width() * 0.02
gap = 50 * pixel
zoom_top = die.bottom - margin - gap
zoom_place = db.DCplxTrans(zoom, 0, False, die.left - zoom * window.left, zoom_top - zoom * window.top)
legend_top = zoom_top - zoom * window.height() - gap if enlarge else die.bottom - margin
frame = db.DBox(die.left - margin, legend_top - 190 * pixel, die.right + margin, die.top + margin + 60 * pixel)
height = round(frame.height() / pixel)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("clock_tree")
enlarged = layout.create_cell("enlarged")
layers = {}
styles = []


def layer(name, fill, frame_color=None, frame_width=0, filled=True):
    layers[name] = layout.layer(len(styles) + 1, 0, name)
    styles.append((name, fill, frame_color or fill, frame_width, filled))


def mark(shape, point, size):
    x, y = point.x, point.y
    half = size * pixel / 2
    if shape == "square":
        return db.DPolygon(db.DBox(x - half, y - half, x + half, y + half))
    if shape == "diamond":
        return db.DPolygon([db.DPoint(x - half, y), db.DPoint(x, y + half), db.DPoint(x + half, y), db.DPoint(x, y - half)])
    if shape == "triangle":
        return db.DPolygon([db.DPoint(x - half, y - half), db.DPoint(x + half, y - half), db.DPoint(x, y + half)])
    return db.DPolygon(db.DBox(x - half, y - half, x + half, y + half)).round_corners(0, half, 16)


def segment(start, end, pixels):
    extension = pixels * pixel / 2
    return db.DPath([start, end], max(pixels * pixel, 0.5), extension, extension)


generator = db.TextGenerator.default_generator()


# Text as polygons, so that it scales with the picture. The size is the
# capital height in pixels, and the font's cell is 1.4 times that.
def text(cell, string, x, y, pixels, align="left"):
    region = generator.text(string, layout.dbu, pixels * pixel * 1.4)
    box = region.bbox()
    shift = {"left": 0, "center": -box.width() // 2, "right": -box.width()}[align]
    cell.shapes(layers["text"]).insert(region.moved(round(x / layout.dbu) + shift, round(y / layout.dbu)))
    return box.width() * layout.dbu


layer("floor", "#ffffff", "#000000", 2, filled=False)
layer("core", "#ffffff", "#909090", 1, filled=False)
layer("block_box", "#e4eef8", "#405060", 2)
layer("sram_box", "#fbe8d4", "#605040", 2)
for clock, color in flop_colors.items():
    layer(f"flop_{clock}", color)
for metal in metals:
    for clock, colors in wire_colors.items():
        layer(f"{clock}_{metal}", colors[metal])
for clock, colors in wire_colors.items():
    layer(f"{clock}_line", colors["Metal3"])
for kind, (_, _, color, _) in marks.items():
    layer(kind, color, "#000000", 1)
layer("port", "#000000")
layer("window", "#ffffff", "#000000", 1, filled=False)
layer("text", "#000000")


# The whole tree in one cell, with points placed by the transformation and
# marks and widths in pixels
def draw(cell, place):
    def shapes(name):
        return cell.shapes(layers[name])

    def at(row, first):
        return place * db.DPoint(*numbers(row, first, 2))

    shapes("floor").insert(place * die)
    shapes("core").insert(place * core)
    for row in rows:
        if row[0] in ("block", "sram"):
            box = place * db.DBox(*numbers(row, 2, 4))
            shapes(f"{row[0]}_box").insert(box)
            if row[0] == "block":
                text(cell, row[1], box.center().x, box.top - 40 * pixel, 26, "center")
            else:
                text(cell, row[1], box.center().x, box.center().y - 11 * pixel, 22, "center")

    for row in rows:
        if row[0] == "sink" and row[1] == "flop":
            shapes(f"flop_{row[2]}").insert(mark("square", at(row, 3), 3))
        elif row[0] == "wire":
            shapes(f"{row[1]}_{row[2]}").insert(segment(at(row, 3), at(row, 5), wire_widths[row[2]]))
        elif row[0] == "line":
            shapes(f"{row[1]}_line").insert(segment(at(row, 2), at(row, 4), line_width))
        elif row[0] in ("cell", "sink") and row[1] in marks:
            form, size = marks[row[1]][:2]
            shapes(row[1]).insert(mark(form, at(row, 3), size))
        elif row[0] == "port":
            point = at(row, 2)
            shapes("port").insert(mark("square", point, 14))
            east = point.x > (place * die).center().x
            text(cell, row[1], point.x + (-16 if east else 16) * pixel, point.y + 10 * pixel, 20,
                 "right" if east else "left")


draw(top, db.DCplxTrans())

# The enlarged view is drawn whole and then cut to its window
if enlarge:
    draw(enlarged, zoom_place)
    cut = db.Region((zoom_place * window).to_itype(layout.dbu))
    for index in layers.values():
        top.shapes(index).insert(db.Region(enlarged.shapes(index)) & cut)
    top.shapes(layers["window"]).insert(window)
    top.shapes(layers["window"]).insert(zoom_place * window)
    text(top, f"enlarged {zoom:.1f} times: x {window.left:.0f} to {window.right:.0f} um, "
         f"y {window.bottom:.0f} to {window.top:.0f} um", die.left, zoom_top + 14 * pixel, 18)

# Title
text(top, f"{design} clock tree: {database}", die.left, die.top + margin + 20 * pixel, 30)

# Legend: wire lengths from the table, counts of cells and sinks
lengths = collections.Counter()
counts = collections.Counter()
for row in rows:
    if row[0] == "wire":
        x0, y0, x1, y1 = numbers(row, 3, 4)
        lengths[row[1], row[2]] += abs(x1 - x0) + abs(y1 - y0)
    elif row[0] in ("cell", "sink"):
        counts[row[1]] += 1
        counts[row[1], row[2]] += 1
    elif row[0] == "line":
        counts["line", row[1]] += 1

clocks = [row[1] for row in rows if row[0] == "port"]
y = legend_top - 20 * pixel
for clock in clocks:
    total = sum(value for (name, _), value in lengths.items() if name == clock)
    text(top, f"{clock} wires, {total:,.0f} um", die.left, y - 8 * pixel, 18)
    x = die.left + 360 * pixel
    for metal in metals:
        if lengths[clock, metal]:
            top.shapes(layers[f"{clock}_{metal}"]).insert(segment(db.DPoint(x, y), db.DPoint(x + 40 * pixel, y), wire_widths[metal]))
            text(top, f"{metal} {lengths[clock, metal]:,.0f}", x + 50 * pixel, y - 8 * pixel, 18)
            x += 290 * pixel
    if counts["line", clock]:
        top.shapes(layers[f"{clock}_line"]).insert(segment(db.DPoint(x, y), db.DPoint(x + 40 * pixel, y), line_width))
        text(top, f"no wires, driver to load {counts['line', clock]}", x + 50 * pixel, y - 8 * pixel, 18)
    y -= 40 * pixel

x = die.left
for kind, (form, size, _, name) in marks.items():
    if not counts[kind]:
        continue
    top.shapes(layers[kind]).insert(mark(form, db.DPoint(x + 11 * pixel, y), size))
    x += 28 * pixel
    x += text(top, f"{name} {counts[kind]}", x, y - 8 * pixel, 18) + 36 * pixel
    if x > die.right - 400 * pixel:
        x = die.left
        y -= 40 * pixel
for clock in clocks:
    top.shapes(layers[f"flop_{clock}"]).insert(mark("square", db.DPoint(x + 4 * pixel, y), 6))
    x += 16 * pixel
    x += text(top, f"{clock} flop {counts['flop', clock]}", x, y - 8 * pixel, 18) + 36 * pixel
top.shapes(layers["port"]).insert(mark("square", db.DPoint(x + 7 * pixel, y), 14))
text(top, "clock port", x + 24 * pixel, y - 8 * pixel, 18)

layout.delete_cell(enlarged.cell_index())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.cellview(index).layout().assign(layout)
view.select_cell(view.cellview(index).layout().top_cell().cell_index(), index)
view.max_hier()
view.clear_layers()
for number, (name, fill, frame_color, frame_width, filled) in enumerate(styles, start=1):
    node = lay.LayerProperties()
    node.source = f"{number}/0@{index + 1}"
    node.name = name
    node.fill_color = int(fill[1:], 16)
    node.frame_color = int(frame_color[1:], 16)
    node.dither_pattern = 0 if filled else 1
    node.width = frame_width
    view.insert_layer(view.end_layers(), node)

view.save_image_with_options(picture, width, height, 0, 2, 0, frame, False)
print(f"{picture}: {width} x {height} pixels")
