# Routes the nets that the change touched, and only those, on Metal1 to
# Metal5, with every other wire held as it is.
#
# The detailed router misreads some of release 1.2's stored wires as
# diagonal (DRT-1010) and would route those nets again. So the routing
# session works on its own copy of the database, in which every other signal
# net is special and its wires are special wires of the same shapes, which
# the routers treat as fixed shapes of that net. The touched nets' new wires
# are then appended, as stored, to the same nets of the rewired database,
# whose other wires no router has read. Both sessions read the same rewired
# database, so the objects that a wire's data names (layers, vias, pins)
# have the same ids in both.
import os
import re
import sys

import odb
from openroad import Design, Tech
from wire_shapes import pieces

source, target, touched_path, reports = sys.argv[1:5]
layers = f"{os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}"


def fail(message):
    print(f"route: {message}")
    sys.stdout.flush()
    os._exit(1)


def tcl(command):
    print(f"> {command}")
    sys.stdout.flush()
    if design.evalTclString(f"catch {{{command}}} eco_message") != "0":
        fail(f"{command}: {design.evalTclString('set eco_message')}")


touched = open(touched_path).read().split()
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
nets = [block.findNet(name) for name in touched]
if None in nets or not nets:
    fail("a touched net is missing")

tcl(f"set_thread_count {os.environ.get('THREADS', '4')}")
tcl(f"set_routing_layers -signal {layers}")

# Shapes of a wire, for the checks below, every via as its boxes
def shape_list(wire):
    found = []
    for shape in pieces(wire):
        if shape.isVia():
            via = shape.getTechVia() or shape.getVia()
            boxes = [(box.getTechLayer().getName(), *shape.getViaXY(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                     for box in via.getBoxes()]
            found.extend((name, x + x1, y + y1, x + x2, y + y2) for name, x, y, x1, y1, x2, y2 in boxes)
        else:
            found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


# Touched nets lose their wires, whose shapes are kept to tell a router
# violation on release 1.2's geometry from one on a new wire
dbu = block.getDbUnitsPerMicron()
stored = {net.getName(): shape_list(net.getWire()) for net in nets if net.getWire() is not None}
for net in nets:
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())

# Patches of the stored wires (RECT in a wire), which the path iterator
# leaves out and the Python binding of the wire decoder can't read. The DEF
# writer gives them with their layer and anchor, and they are held as well.
def read_patches(path, wanted=None):
    found = {}
    name = None
    in_nets = False
    for line in open(path):
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            break
        elif in_nets:
            start = re.match(r"\s*- (\S+)", line)
            if start:
                name = start.group(1)
            patch = re.search(r"(Metal\d|TopMetal\d)(?: TAPER| TAPERRULE \S+)? \( (-?\d+) (-?\d+) \) RECT "
                              r"\( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", line)
            if patch and (wanted is None or name in wanted):
                layer, x, y, x1, y1, x2, y2 = patch.groups()
                if design.getDb().getTech().findLayer(layer) is None:
                    fail(f"patch on an unknown layer: {line.strip()}")
                x, y = int(x), int(y)
                found.setdefault(name, []).append((layer, x + int(x1), y + int(y1), x + int(x2), y + int(y2)))
    return found


tcl(f"write_def {reports}.patches.def")
patches = read_patches(f"{reports}.patches.def")
os.remove(f"{reports}.patches.def")
print(f"patches of stored wires: {sum(len(found) for found in patches.values())} on {len(patches)} nets")

# Other nets become special, which the routers leave alone, with their
# wires as special wires of the same shapes, which the routers treat as
# fixed shapes. Their guides from release 1.2's routing go. Their cell pins
# are left unconnected in this session, because the detailed router fails
# as it writes the access points of a special net's cell pins.
kept = {}
for net in block.getNets():
    if net.getName() in touched or net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    net.clearGuides()
    if wire is None:
        continue
    kept[net.getName()] = shape_list(wire)
    special = odb.dbSWire_create(net, "ROUTED")
    for shape in pieces(wire):
        if shape.isVia():
            x, y = shape.getViaXY()
            odb.dbSBox_create(special, shape.getTechVia(), x, y, "NONE")
        else:
            odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                              shape.xMax(), shape.yMax(), "NONE")
    for layer, x1, y1, x2, y2 in patches.get(net.getName(), []):
        odb.dbSBox_create(special, design.getDb().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")
    odb.dbWire_destroy(wire)
    net.setDoNotTouch(False)
    for term in list(net.getITerms()):
        term.getInst().setDoNotTouch(False)
        term.disconnect()
    net.setSpecial()
print(f"stored wires held as fixed shapes: {len(kept)} nets")

# Patches (RECT) of the touched nets' new wires, from the DEF writer as
# above
def new_patches():
    tcl(f"write_def {reports}.new.def")
    found = read_patches(f"{reports}.new.def", set(touched))
    os.remove(f"{reports}.new.def")
    return found


# Fixed shapes near the touched nets, by layer, with every via box
tech_layers = {layer.getName(): layer for layer in design.getDb().getTech().getLayers()}
fixed = {}
for name, shapes in kept.items():
    for shape in shapes + patches.get(name, []):
        fixed.setdefault(shape[0], []).append((name, shape[1:]))


# The stage measures the new wires against the fixed shapes as well, by
# each layer's spacing. A first version that held no patches gave a Metal2
# gap of 0.17 um to a clock net's patch, which the router could not see. A
# fixed shape that a new wire comes too close to is blocked, bloated by the
# spacing, and that net is routed again.
def too_close():
    found = []
    extra = new_patches()
    for net in nets:
        for layer, x1, y1, x2, y2 in shape_list(net.getWire()) + extra.get(net.getName(), []):
            spacing = tech_layers[layer].getSpacing()
            for other, (a1, b1, a2, b2) in fixed.get(layer, []):
                dx = max(a1 - x2, x1 - a2, 0)
                dy = max(b1 - y2, y1 - b2, 0)
                if dx * dx + dy * dy < spacing * spacing and not (dx == 0 and dy == 0 and other == net.getName()):
                    found.append((net, other, layer, (a1, b1, a2, b2), spacing))
    return found


# Guides, layer jumps for antennas, then detailed routing of the touched
# nets, again after blocking what the new wires came too close to
for attempt in range(1, 4):
    tcl("global_route -verbose")
    tcl("repair_antennas -jumper_only")
    tcl(f"detailed_route -output_drc {reports}.drc.rpt -droute_end_iter {os.environ.get('DROUTE_END_ITER', '64')} "
        "-verbose 1")
    for net in nets:
        if net.getWire() is None:
            fail(f"{net.getName()} was not routed")
    close = too_close()
    for net, other, layer, box, spacing in close:
        print(f"route attempt {attempt}: {net.getName()} within {spacing / dbu:.2f} um of {other} on {layer}")
    if not close:
        break
    if attempt == 3:
        fail(f"new wires still too close to fixed shapes after {attempt} attempts")
    for net, other, layer, box, spacing in close:
        odb.dbObstruction_create(block, tech_layers[layer], box[0] - spacing, box[1] - spacing,
                                 box[2] + spacing, box[3] + spacing)
        if net.getWire() is not None:
            odb.dbWire_destroy(net.getWire())
print("new wires clear of the fixed shapes by each layer's spacing")
tcl(f"check_antennas -report_file {reports}.antenna.rpt -report_violating_nets")
others = [name for name in kept if block.findNet(name).getWire() is not None]
if others:
    fail(f"the router routed {len(others)} other nets: {' '.join(others[:10])}")

# Router violations that involve a touched net fail the stage, unless the
# touched net's shapes there are all as release 1.2 routed them, or the
# violation is at the end of a fixed rectangle that lies on another
# rectangle of its net. Such an end is no line end of the net's merged
# shape, but the router checks the end-of-line rule on each special
# rectangle alone. The rest lie between the fixed shapes and the cell pins
# left unconnected in this session, and are only counted. The sign-off DRC
# judges the final layout.
def joined_end(name, layer, box):
    rects = [shape[1:] for shape in kept.get(name, []) if shape[0] == layer]
    near = 500
    for x1, y1, x2, y2 in rects:
        if x2 - x1 >= y2 - y1:
            ends = [(x, y1, x, y2) for x in (x1, x2)]
        else:
            ends = [(x1, y, x2, y) for y in (y1, y2)]
        for e1, f1, e2, f2 in ends:
            if max(box[0] - e2, e1 - box[2], 0) > near or max(box[1] - f2, f1 - box[3], 0) > near:
                continue
            if any((a1, b1, a2, b2) != (x1, y1, x2, y2) and a1 <= e1 and e2 <= a2 and b1 <= f1 and f2 <= b2
                   for a1, b1, a2, b2 in rects):
                return True
    return False


if not os.path.exists(f"{reports}.drc.rpt"):
    fail(f"no violation report {reports}.drc.rpt")
found = {"touched": [], "stored": [], "joined": [], "session": 0}
report = open(f"{reports}.drc.rpt").read().split("violation type:")[1:]
for violation in report:
    sources = re.findall(r"net:(\S+)", violation)
    x1, y1, x2, y2 = (round(float(value) * dbu) for value in
                      re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", violation).groups())
    layer = re.search(r"on Layer (\S+)", violation).group(1)
    ours = [name for name in sources if name in touched]
    if not ours:
        found["session"] += 1
        continue
    fresh = [shape for name in ours for shape in shape_list(block.findNet(name).getWire())
             if shape[0] == layer and shape[1] <= x2 and shape[3] >= x1 and shape[2] <= y2 and shape[4] >= y1
             and shape not in stored.get(name, [])]
    summary = " ".join(violation.split())[:160]
    others = [name for name in sources if name not in touched]
    if not fresh:
        found["stored"].append(summary)
    elif others and all(joined_end(name, layer, (x1, y1, x2, y2)) for name in others):
        found["joined"].append(summary)
    else:
        found["touched"].append(summary)
for line in found["stored"]:
    print(f"violation on release 1.2's shapes alone: {line}")
for line in found["joined"]:
    print(f"violation at a joined end of a fixed rectangle: {line}")
print(f"router violations: {len(found['touched'])} on new wires, {len(found['stored'])} on release 1.2's shapes alone, "
      f"{len(found['joined'])} at joined ends of fixed rectangles, {found['session']} between fixed shapes and unconnected pins")
if found["touched"]:
    fail(f"{len(found['touched'])} violations on new wires: {found['touched'][0]}")
antennas = [line for line in open(f"{reports}.antenna.rpt") if line.strip().startswith("Net")]
if antennas:
    fail(f"antenna violations on {len(antennas)} nets, see {reports}.antenna.rpt")


# The new wires into the rewired database
result = odb.dbDatabase.create()
odb.read_db(result, source)
result_block = result.getChip().getBlock()
result_tech = result.getTech()
Op = odb.dbWireDecoder
for net in nets:
    copy = result_block.findNet(net.getName())
    if copy.getWire() is not None:
        odb.dbWire_destroy(copy.getWire())
    odb.dbWire_create(copy).append(net.getWire())
    decoder = odb.dbWireDecoder()
    decoder.begin(copy.getWire())
    while True:
        op = decoder.next()
        if op == Op.END_DECODE:
            break
        if op == Op.ITERM and decoder.getITerm().getNet().getName() != copy.getName():
            fail(f"the copied wire of {net.getName()} ends on a pin of another net")
        if op == Op.BTERM and decoder.getBTerm().getNet().getName() != copy.getName():
            fail(f"the copied wire of {net.getName()} ends on a port of another net")
    if shape_list(copy.getWire()) != shape_list(net.getWire()):
        fail(f"the copied wire of {net.getName()} differs from the routed one")
    print(f"routed {net.getName()}: {len(shape_list(copy.getWire()))} shapes, "
          f"{copy.getWire().getLength() / block.getDbUnitsPerMicron():.1f} um")

odb.write_db(result, target)
