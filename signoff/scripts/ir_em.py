# Static IR drop per rail and DC electromigration of every grid segment, from
# the current and voltage files of a sign-off run. Run it with openroad
# -python, which reads the database that gives each segment its width or cuts.
import argparse
import csv
import os
import re
import sys
from collections import defaultdict

import odb
from openroad import Design, Tech


# openroad -python exits 0 after an uncaught exception, so report it as a failure
def crashed(kind, value, trace):
    print(f"FAIL ir_em: {kind.__name__}: {value}", flush=True)
    os._exit(1)


sys.excepthook = crashed

parser = argparse.ArgumentParser()
parser.add_argument("--ir", required=True, help="folder holding NET.current.csv and NET.voltage.csv")
parser.add_argument("--odb", required=True)
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--supply", type=float, default=1.2)
parser.add_argument("--share", type=float, required=True, help="the level's drop limit in percent of the supply")
parser.add_argument("--nets", default="VDD VSS")
parser.add_argument("--drop-out", help="file to write the level's worst drop into")
parser.add_argument("--below", help="the drop file of the level below, whose drop adds to this one")
parser.add_argument("--total", type=float, default=3.0)
args = parser.parse_args()


def fail(message):
    print(f"FAIL ir_em: {message}")
    sys.exit(1)


# Current limits from the technology LEF: mA per um of width on a metal,
# mA per cut on a via layer. Only a single AVERAGE value a layer is expected.
limits, cut_layers = {}, set()
try:
    lef = open(args.tech_lef).read()
except OSError as error:
    fail(f"cannot read {args.tech_lef} ({error})")
for name, body in re.findall(r"^LAYER\s+(\S+)(.*?)^END\s+\1", lef, re.S | re.M):
    density = re.search(r"DCCURRENTDENSITY\s+AVERAGE\s+([^;]*);", body)
    if density is None:
        continue
    if not re.fullmatch(r"[\d.eE+-]+", density.group(1).strip()):
        fail(f"{name}: DCCURRENTDENSITY table '{density.group(1).strip()}' is not read by this script")
    limits[name] = float(density.group(1))
    if re.search(r"TYPE\s+CUT", body):
        cut_layers.add(name)
if not limits:
    fail(f"no DCCURRENTDENSITY in {args.tech_lef}")

tech = Tech()
design = Design(tech)
try:
    design.readDb(args.odb)
except Exception as error:
    fail(f"cannot read {args.odb} ({error})")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
db_tech = block.getDataBase().getTech()
BUCKET = 20 * dbu


def buckets(x_low, y_low, x_high, y_high):
    for bx in range(x_low // BUCKET, x_high // BUCKET + 1):
        for by in range(y_low // BUCKET, y_high // BUCKET + 1):
            yield bx, by


def read_csv(path):
    try:
        with open(path) as handle:
            return list(csv.DictReader(handle))
    except OSError as error:
        fail(f"cannot read {path} ({error})")


worst_segment = None
drops = {}
checked = over = 0
for net_name in args.nets.split():
    net = block.findNet(net_name)
    if net is None:
        fail(f"{args.odb} has no net {net_name}")

    # The net's wires by layer, and its vias with the cut count on each cut
    # layer, in buckets of 20 um
    wires = defaultdict(list)
    vias = defaultdict(list)
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                # A via's metal on each side is also where the analysis
                # puts short segments of a via stack
                cuts = defaultdict(int)
                for shape in box.getViaBoxes([]):
                    if shape.getTechLayer().getType() == "CUT":
                        cuts[shape.getTechLayer().getName()] += 1
                    else:
                        metal = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
                        for key in buckets(*metal):
                            wires[shape.getTechLayer().getName(), key].append(metal)
                entry = (box.xMin(), box.yMin(), box.xMax(), box.yMax(), cuts)
                for key in buckets(*entry[:4]):
                    vias[key].append(entry)
            else:
                entry = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                for key in buckets(*entry):
                    wires[box.getTechLayer().getName(), key].append(entry)
    for term in block.getBTerms():
        if term.getNet() == net:
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    entry = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
                    for key in buckets(*entry):
                        wires[box.getTechLayer().getName(), key].append(entry)

    # Cell and macro supply pins, where the analysis ends a segment
    for iterm in net.getITerms():
        transform = iterm.getInst().getTransform()
        for mpin in iterm.getMTerm().getMPins():
            for box in mpin.getGeometry():
                if box.getTechLayer() is None:
                    continue
                corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                for corner in corners:
                    transform.apply(corner)
                xs, ys = sorted(corner.x() for corner in corners), sorted(corner.y() for corner in corners)
                entry = (xs[0], ys[0], xs[1], ys[1])
                for key in buckets(*entry):
                    wires[box.getTechLayer().getName(), key].append(entry)

    # Every segment against its limit
    rows = read_csv(f"{args.ir}/{net_name}.current.csv")
    unmatched = []
    for row in rows:
        try:
            layers = row["Node0 Layer"], row["Node1 Layer"]
            points = [(round(float(row[f"Node{n} X location"]) * dbu), round(float(row[f"Node{n} Y location"]) * dbu))
                      for n in (0, 1)]
            current_ma = abs(float(row["Current"])) * 1000
        except (KeyError, ValueError) as error:
            fail(f"{net_name}.current.csv: unreadable row {row} ({error})")
        (x0, y0), (x1, y1) = points
        x_low, x_high, y_low, y_high = min(x0, x1), max(x0, x1), min(y0, y1), max(y0, y1)
        if layers[0] == layers[1]:
            # Along a wire the width is across the segment. A segment from a
            # rail to a cell's pin has the narrower of the two shapes.
            layer = layers[0]

            def shapes_at(x, y):
                return [(xa, ya, xb, yb) for xa, ya, xb, yb in wires[layer, (x // BUCKET, y // BUCKET)]
                        if xa <= x <= xb and ya <= y <= yb]

            first, second = shapes_at(x0, y0), shapes_at(x1, y1)
            common = set(first) & set(second)
            if common and (x0 == x1 or y0 == y1):
                widths = [yb - ya if y0 == y1 and x0 != x1 else xb - xa if x0 == x1 and y0 != y1
                          else min(xb - xa, yb - ya) for xa, ya, xb, yb in common]
                size = max(widths) / dbu
            elif first and second:
                size = min(max(min(xb - xa, yb - ya) for xa, ya, xb, yb in shapes) for shapes in (first, second)) / dbu
            else:
                unmatched.append(row)
                continue
            limit = limits[layer] * size
            what = f"{layer} {size:.2f} um wide"
        else:
            # A via between adjacent layers: its cuts in the box that both
            # nodes' stretch crosses
            lower = min((db_tech.findLayer(name) for name in layers), key=lambda layer: layer.getRoutingLevel())
            cut = lower.getUpperLayer()
            counts = [cuts[cut.getName()] for key in buckets(x_low, y_low, x_high, y_high)
                      for xa, ya, xb, yb, cuts in vias[key]
                      if cuts.get(cut.getName()) and xa <= x_high and x_low <= xb and ya <= y_high and y_low <= yb]
            if not counts:
                unmatched.append(row)
                continue
            layer = cut.getName()
            size = max(counts)
            limit = limits[layer] * size
            what = f"{layer} {size} cuts"
        checked += 1
        ratio = current_ma / limit
        if ratio > 1:
            over += 1
        if worst_segment is None or ratio > worst_segment[0]:
            worst_segment = (ratio, f"{net_name} {what} at ({x0 / dbu:.2f}, {y0 / dbu:.2f}) "
                                    f"{current_ma:.3f} mA of {limit:.3f}")
    if unmatched:
        sample = unmatched[0]
        fail(f"{net_name}: {len(unmatched)} of {len(rows)} segments lie on no wire or via of the database, "
             f"e.g. {sample['Node0 Layer']} ({sample['Node0 X location']}, {sample['Node0 Y location']}) to "
             f"{sample['Node1 Layer']} ({sample['Node1 X location']}, {sample['Node1 Y location']})")

    # Drop: VDD pins below the supply, VSS pins above ground
    voltages = [float(row["Voltage"]) for row in read_csv(f"{args.ir}/{net_name}.voltage.csv")]
    if not voltages:
        fail(f"{net_name}.voltage.csv holds no pin")
    kind = net.getSigType()
    drop = args.supply - min(voltages) if kind == "POWER" else max(voltages)
    drops[net_name] = 100 * drop / args.supply

if checked == 0:
    fail("no segment was checked")

worst_net = max(drops, key=drops.get)
level_drop = drops[worst_net]
figures = ", ".join(f"{net} {pct:.2f}%" for net, pct in drops.items())
summary = (f"drop {figures} (limit {args.share:g}%); worst segment {worst_segment[1]} "
           f"({worst_segment[0]:.0%} of its limit), {over} of {checked} segments over")
problems = []
if level_drop > args.share:
    problems.append(f"{worst_net} drop over {args.share:g}%")
if over:
    problems.append(f"{over} segments over their current limit")
if args.below:
    try:
        below = float(open(args.below).read().split()[0])
    except (OSError, ValueError, IndexError) as error:
        fail(f"cannot read the lower level's drop from {args.below} ({error})")
    summary += f"; with the level below {level_drop + below:.2f}% (limit {args.total:g}%)"
    if level_drop + below > args.total:
        problems.append(f"drop of both levels over {args.total:g}%")
if args.drop_out:
    with open(args.drop_out, "w") as handle:
        handle.write(f"{level_drop:.4f}\n")
if problems:
    print(f"FAIL ir_em: {summary}; {', '.join(problems)}")
    sys.exit(1)
print(f"PASS ir_em: {summary}")
