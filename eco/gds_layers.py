#!/usr/bin/env python3
# Layers on which two GDS files differ, for a metal-only change
import argparse
import os
import sys
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

METAL_ONLY = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4"}

parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
compare = commands.add_parser("compare", help="list the changed layers and fail on any outside Metal1 to Via4")
compare.add_argument("before")
compare.add_argument("after")
compare.add_argument("--layers", required=True, help="the kit's layer properties (.lyp), for the layers' names")
compare.add_argument("--out", required=True, help="the list of changed layers, tab-separated")
plant = commands.add_parser("plant", help="a copy with one box added to the top cell on a layer, or one cell moved")
plant.add_argument("source")
plant.add_argument("target")
plant.add_argument("layer", help="layer/datatype, or 'move' to move the top cell's first standard cell 1 um east")
plant.add_argument("--at", nargs=2, type=float, default=(100.0, 100.0), metavar=("X", "Y"), help="lower-left corner in um")
args = parser.parse_args()


def fail(message):
    print(f"FAIL masks: {message}")
    sys.exit(1)


def crashed(kind, value, trace):
    print(f"FAIL masks: {kind.__name__}: {value}", flush=True)
    os._exit(1)


sys.excepthook = crashed


def read(path):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path} ({error})")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    return layout


if args.command == "plant" and args.layer == "move":
    layout = read(args.source)
    instance = next(instance for instance in layout.top_cell().each_inst() if instance.cell.name.startswith("sg13g2_"))
    name = instance.cell.name
    instance.transform(db.DTrans(1.0, 0.0))
    layout.write(args.target)
    print(f"moved an instance of {name} 1 um east in {layout.top_cell().name}")
    sys.exit(0)

if args.command == "plant":
    layout = read(args.source)
    number, datatype = (int(part) for part in args.layer.split("/"))
    layer = layout.layer(number, datatype)
    x, y = args.at
    layout.top_cell().shapes(layer).insert(db.DBox(x, y, x + 2.0, y + 2.0))
    layout.write(args.target)
    print(f"planted a 2 um box on {number}/{datatype} at ({x:g}, {y:g}) in {layout.top_cell().name}")
    sys.exit(0)

# Layer names from the kit's properties, as Metal1.drawing with its base name
# Metal1, which also covers pin and text datatypes
names = {}
try:
    for entry in ElementTree.parse(args.layers).iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            number, datatype = source.split("@")[0].split("/")
            names[(int(number), int(datatype))] = name
except (OSError, ElementTree.ParseError, ValueError) as error:
    fail(f"cannot read the layer names in {args.layers} ({error})")
if not names:
    fail(f"no layer names in {args.layers}")
bases = {number: name.split(".")[0] for (number, _), name in names.items()}

before, after = read(args.before), read(args.after)
if before.dbu != after.dbu:
    fail(f"database units differ ({before.dbu} and {after.dbu})")
if before.top_cell().name != after.top_cell().name:
    fail(f"top cells differ ({before.top_cell().name} and {after.top_cell().name})")


def reached(layout):
    top = layout.top_cell()
    return {layout.cell(index).name: layout.cell(index) for index in [top.cell_index(), *top.called_cells()]}


def layer_map(layout):
    return {(info.layer, info.datatype): index for index, info in zip(layout.layer_indexes(), layout.layer_infos())}


# Shape counts of a cell with everything below it, for an instance that
# appears or moves
flat_counts = {}


def flat(layout, cell):
    key = (id(layout), cell.cell_index())
    if key not in flat_counts:
        counts = Counter()
        for spec, index in layer_map(layout).items():
            shapes = sum(1 for _ in cell.begin_shapes_rec(index).each())
            if shapes:
                counts[spec] = shapes
        flat_counts[key] = counts
    return flat_counts[key]


def own_shapes(layout, cell, index):
    return Counter(shape.to_s() for shape in cell.shapes(index).each())


def instances(cell):
    return Counter(instance.to_s(True) for instance in cell.each_inst())


# Cells are compared by name, each with its own shapes and its instances. An
# instance only one side has changes every layer of the cell it places.
changed = defaultdict(int)
where = defaultdict(set)
cells_before, cells_after = reached(before), reached(after)
layers_before, layers_after = layer_map(before), layer_map(after)
for name in sorted(set(cells_before) & set(cells_after)):
    cell_before, cell_after = cells_before[name], cells_after[name]
    for spec in sorted(set(layers_before) | set(layers_after)):
        shapes_before = own_shapes(before, cell_before, layers_before[spec]) if spec in layers_before else Counter()
        shapes_after = own_shapes(after, cell_after, layers_after[spec]) if spec in layers_after else Counter()
        count = sum(((shapes_before - shapes_after) + (shapes_after - shapes_before)).values())
        if count:
            changed[spec] += count
            where[spec].add(name)
    placed_before, placed_after = instances(cell_before), instances(cell_after)
    for layout, cells, difference in ((before, cells_before, placed_before - placed_after),
                                      (after, cells_after, placed_after - placed_before)):
        for text, times in difference.items():
            child = layout.cell(text.split()[0]) if layout.has_cell(text.split()[0]) else None
            if child is None:
                fail(f"instance '{text}' in {name} names no cell")
            for spec, count in flat(layout, child).items():
                changed[spec] += count * times
                where[spec].add(f"{name} (instance of {child.name})")


def label(spec):
    return names.get(spec, f"{bases.get(spec[0], 'unnamed')} {spec[0]}/{spec[1]}")


rows = []
outside = []
for spec in sorted(changed, key=lambda spec: (-changed[spec], spec)):
    allowed = bases.get(spec[0]) in METAL_ONLY
    rows.append((label(spec), f"{spec[0]}/{spec[1]}", changed[spec], "yes" if allowed else "no",
                 ", ".join(sorted(where[spec])[:5]) + (" ..." if len(where[spec]) > 5 else "")))
    if not allowed:
        outside.append(f"{label(spec)} ({spec[0]}/{spec[1]}, {changed[spec]} shapes)")

with open(args.out, "w") as handle:
    handle.write(f"# Generated by eco/gds_layers.py from {args.before} and {args.after}: "
                 "layer, layer/datatype, changed shapes, metal-only layer, cells\n")
    for row in rows:
        handle.write("\t".join(str(field) for field in row) + "\n")
for row in rows:
    print(f"changed {row[0]} ({row[1]}): {row[2]} shapes in {row[4]}")

detail = (f"{len(rows)} layers changed, {sum(changed.values())} shapes, "
          f"{len(set(cells_before) & set(cells_after))} cells compared")
if outside:
    fail(f"{', '.join(outside)} outside Metal1 to Metal5 and Via1 to Via4; {detail}")
print(f"PASS masks: {detail}, none outside Metal1 to Metal5 and Via1 to Via4")
