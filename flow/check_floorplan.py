# Holds a placed database to the floorplan and scan targets of its level
import fnmatch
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


# Utilization. Hardened blocks (the top's tiles) are taken out of the core,
# and any other macro counts with the cells, as the plan measures the top.
hardened = set(env.get("HARDENED_MACROS", "").split())
cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                for inst in block.getInsts() if not inst.getMaster().isBlock())
macro_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                 for inst in block.getInsts() if inst.getMaster().isBlock())
if hardened:
    hardened_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight()
                        for inst in block.getInsts() if inst.getMaster().getName() in hardened)
    utilization = (cell_area + macro_area - hardened_area) / (core.area() - hardened_area)
    free_core = "core area outside the hardened blocks, SRAMs counted"
else:
    utilization = cell_area / (core.area() - macro_area)
    free_core = "free core area"
low, high = float(env["UTILIZATION_MIN"]), float(env["UTILIZATION_MAX"])
report("utilization",
       [] if low <= utilization <= high else [f"{utilization:.3f} outside {low} to {high}"],
       f"{utilization:.3f} of the {free_core}")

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


# Each rule gives the edge of the ports that match it, the first match
# counting (PIN_SIDE_RULES = "rx*=west *=south"). Without rules any edge in
# PIN_SIDES serves.
side_rules = [rule.split("=") for rule in env.get("PIN_SIDE_RULES", "").split()]


def expected_sides(name):
    port = name.split("[")[0]
    for pattern, side in side_rules:
        if fnmatch.fnmatchcase(port, pattern):
            return {side}
    return set(sides)


side_problems, layer_problems, track_problems = [], [], []
south_pins = []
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
            if not edges_touched(box) & expected_sides(term.getName()):
                side_problems.append(f"{term.getName()} at ({box.xMin() / dbu}, {box.yMin() / dbu})")
            if "south" in edges_touched(box):
                south_pins.append((term.getName(), (box.xMin() + box.xMax()) // 2))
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
    halo_sides = env.get("MACRO_HALO_SIDES", "west east south north").split()
    channel = round(float(env["MACRO_CHANNEL"]) * dbu)
    orientation_problems, halo_problems, channel_problems = [], [], []
    for macro in macros:
        if macro.getOrient() not in orientations:
            orientation_problems.append(f"{macro.getName()} is {macro.getOrient()}")
        box = macro.getBBox()
        west, east, south, north = (halo if side in halo_sides else 0 for side in ("west", "east", "south", "north"))
        for inst in block.getInsts():
            if inst.getMaster().isBlock() or inst.getMaster().getType() != "CORE":
                continue
            other = inst.getBBox()
            if (other.xMax() > box.xMin() - west and other.xMin() < box.xMax() + east
                    and other.yMax() > box.yMin() - south and other.yMin() < box.yMax() + north):
                halo_problems.append(f"{inst.getName()} inside the keep-out of {macro.getName()}")
                break
    # Hardened blocks in a row are held to their own channels below
    stackable = [inst for inst in macros if inst.getMaster().getName() not in hardened]
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            if first.getMaster().getName() in hardened and second.getMaster().getName() in hardened:
                continue
            a, b = first.getBBox(), second.getBBox()
            gap_x = max(b.xMin() - a.xMax(), a.xMin() - b.xMax())
            gap_y = max(b.yMin() - a.yMax(), a.yMin() - b.yMax())
            gap = max(gap_x, gap_y)
            if 0 <= gap < channel or (gap_x < 0 and gap_y < 0):
                channel_problems.append(f"{first.getName()} and {second.getName()} {gap / dbu:.1f} um apart")
    # Stacked macros face each other: the upper one upright, so its pins on
    # the bottom edge look down, and the lower one mirrored (MX)
    if env.get("MACRO_STACKS") == "facing":
        stacked = 0
        for index, first in enumerate(stackable):
            for second in stackable[index + 1:]:
                a, b = first.getBBox(), second.getBBox()
                if min(a.xMax(), b.xMax()) <= max(a.xMin(), b.xMin()):
                    continue
                lower, upper = (first, second) if a.yMin() < b.yMin() else (second, first)
                stacked += 1
                if lower.getOrient() != "MX" or upper.getOrient() != "R0":
                    orientation_problems.append(
                        f"{lower.getName()} ({lower.getOrient()}) under {upper.getName()} ({upper.getOrient()})")
    report("macro_orientation", orientation_problems, f"{len(macros)} macros in {' '.join(orientations)}")
    report("macro_keepout", halo_problems,
           f"no cell within {halo / dbu} um of a macro on its {' and '.join(halo_sides)} sides")
    report("macro_channels", channel_problems, f"channels of at least {channel / dbu} um")

    # Hardened blocks in a row, with empty channels of at most ROW_CHANNEL_MAX
    if hardened:
        row = sorted((inst for inst in macros if inst.getMaster().getName() in hardened),
                     key=lambda inst: inst.getBBox().xMin())
        widest = round(float(env["ROW_CHANNEL_MAX"]) * dbu)
        row_problems = []
        for left, right in zip(row, row[1:]):
            a, b = left.getBBox(), right.getBBox()
            gap = b.xMin() - a.xMax()
            if a.yMin() != b.yMin() or gap > widest or gap < 0:
                row_problems.append(f"{left.getName()} and {right.getName()} {gap / dbu:.2f} um apart")
                continue
            for inst in block.getInsts():
                other = inst.getBBox()
                if (inst.getMaster().getType() == "CORE" and other.xMax() > a.xMax() and other.xMin() < b.xMin()
                        and other.yMax() > max(a.yMin(), b.yMin()) and other.yMin() < min(a.yMax(), b.yMax())):
                    row_problems.append(f"{inst.getName()} in the channel east of {left.getName()}")
                    break
        report("row_channels", row_problems,
               f"{len(row)} hardened blocks in a row, channels of at most {widest / dbu} um with no cell")

    # South pins only where no macro on the core's south edge backs them
    south_macros = [inst for inst in macros if inst.getBBox().yMin() <= core.yMin()]
    backed = [f"{name} in front of {inst.getName()}" for name, x in south_pins for inst in south_macros
              if inst.getBBox().xMin() <= x <= inst.getBBox().xMax()]
    report("pin_stretches", backed, f"{len(south_pins)} south pins clear of the macros on the south edge")
else:
    print("PASS macros: the level has none")

if failures:
    sys.exit(f"check_floorplan: {len(failures)} checks failed ({', '.join(failures)})")
print("check_floorplan: all checks passed")
