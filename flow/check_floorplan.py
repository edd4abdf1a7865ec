# Holds a placed database to the floorplan and scan targets of its level
import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
database = sys.argv[1]

tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
db_tech = block.getDataBase().getTech()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
failures = []


def report(name, problems, summary):
    if problems:
        failures.append(name)
        print(f"FAIL {name}: {len(problems)} problems, e.g. {'; '.join(problems[:5])}")
    else:
        print(f"PASS {name}: {summary}")


# Utilization
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
utilization = cell_area / (core.area() - macro_area)
low, high = float(env["UTILIZATION_MIN"]), float(env["UTILIZATION_MAX"])
report("utilization",
       [] if low <= utilization <= high else [f"{utilization:.3f} outside {low} to {high}"],
       f"{utilization:.3f} of the free core area")

# Pin sides, layers and tracks
sides = env["PIN_SIDES"].split()
top_level = db_tech.findLayer(env["SIGNAL_TOP_LAYER"]).getRoutingLevel()
grid = db_tech.getManufacturingGrid()


def edges_touched(box):
    touched = set()
    if box.yMin() <= die.yMin():
        touched.add("south")
    if box.yMax() >= die.yMax():
        touched.add("north")
    if box.xMin() <= die.xMin():
        touched.add("west")
    if box.xMax() >= die.xMax():
        touched.add("east")
    return touched


side_problems, layer_problems, track_problems = [], [], []
signal_pins = 0
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    pins = list(term.getBPins())
    if not pins:
        side_problems.append(f"{term.getName()} has no pin")
    for pin in pins:
        signal_pins += 1
        for box in pin.getBoxes():
            layer = box.getTechLayer()
            if not edges_touched(box) & set(sides):
                side_problems.append(f"{term.getName()} at ({box.xMin() / dbu}, {box.yMin() / dbu})")
            if layer.getRoutingLevel() > top_level:
                layer_problems.append(f"{term.getName()} on {layer.getName()}")
            centre = (box.xMin() + box.xMax()) // 2 if layer.getDirection() == "VERTICAL" \
                else (box.yMin() + box.yMax()) // 2
            tracks = block.findTrackGrid(layer)
            lines = tracks.getGridX() if layer.getDirection() == "VERTICAL" else tracks.getGridY()
            on_grid = all(value % grid == 0 for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            if centre not in lines or not on_grid:
                track_problems.append(f"{term.getName()} off its {layer.getName()} tracks")
report("pin_sides", side_problems, f"{signal_pins} signal pins on the {' and '.join(sides)} edge")
report("pin_tracks", track_problems, "every signal pin on a track and the manufacturing grid")

# Signal routing stays at or below the top signal layer, in the flow's
# settings and in any wires already drawn
if db_tech.findLayer(env["MAX_ROUTING_LAYER"]).getRoutingLevel() > top_level:
    layer_problems.append(f"the flow routes up to {env['MAX_ROUTING_LAYER']}")
wired = 0
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    wired += 1
    shapes = odb.dbWireShapeItr()
    shapes.begin(net.getWire())
    shape = odb.dbShape()
    while shapes.next(shape):
        layer = shape.getTechLayer()
        if layer is not None and layer.getRoutingLevel() > top_level:
            layer_problems.append(f"{net.getName()} on {layer.getName()}")
            break
report("routing_layers", layer_problems,
       f"signals at or below {env['SIGNAL_TOP_LAYER']} ({wired} nets wired so far)")

# Supply pins of a hardened block
supply_layer = env.get("SUPPLY_PIN_LAYER")
if supply_layer:
    supply_problems = []
    for net_name in ("VDD", "VSS"):
        term = block.findBTerm(net_name)
        layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()} \
            if term else set()
        if layers != {supply_layer}:
            supply_problems.append(f"{net_name} pins on {sorted(layers) or 'nothing'}")
    report("supply_pins", supply_problems, f"VDD and VSS pins on {supply_layer}")

# Placement
unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
report("placed", unplaced, f"{len(block.getInsts())} instances placed")

# Scan: every flop has a scan twin and its enable is connected
flops, scan_problems = 0, []
for inst in block.getInsts():
    master = inst.getMaster()
    pins = {mterm.getName() for mterm in master.getMTerms()}
    if "CLK" not in pins or not pins & {"Q", "Q_N"}:
        continue
    flops += 1
    if not {"SCD", "SCE"} <= pins:
        scan_problems.append(f"{inst.getName()} is {master.getName()}")
    elif inst.findITerm("SCE").getNet() is None:
        scan_problems.append(f"{inst.getName()} has no scan enable")
report("scan_flops", scan_problems, f"{flops} flops, all scan flops with their enable connected")

# Macros: orientation, keep-out and channels
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
if macros:
    orientations = env["MACRO_ORIENTATIONS"].split()
    halo = round(float(env["MACRO_HALO"]) * dbu)
    channel = round(float(env["MACRO_CHANNEL"]) * dbu)
    orientation_problems, halo_problems, channel_problems = [], [], []
    for macro in macros:
        if macro.getOrient() not in orientations:
            orientation_problems.append(f"{macro.getName()} is {macro.getOrient()}")
        box = macro.getBBox()
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or inst.getMaster().getType() != "CORE":
                continue
            other = inst.getBBox()
            if (other.xMax() > box.xMin() - halo and other.xMin() < box.xMax() + halo
                    and other.yMax() > box.yMin() - halo and other.yMin() < box.yMax() + halo):
                halo_problems.append(f"{inst.getName()} inside the keep-out of {macro.getName()}")
                break
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a, b = first.getBBox(), second.getBBox()
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            gap = max(gap_x, gap_y)
            if 0 <= gap < channel or (gap_x < 0 and gap_y < 0):
                channel_problems.append(f"{first.getName()} and {second.getName()} {gap / dbu:.1f} um apart")
    report("macro_orientation", orientation_problems, f"{len(macros)} macros in {' '.join(orientations)}")
    report("macro_keepout", halo_problems, f"no cell within {halo / dbu} um of a macro")
    report("macro_channels", channel_problems, f"channels of at least {channel / dbu} um")
else:
    print("PASS macros: the level has none")

if failures:
    sys.exit(f"check_floorplan: {len(failures)} checks failed ({', '.join(failures)})")
print("check_floorplan: all checks passed")
