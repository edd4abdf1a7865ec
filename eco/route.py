# Routes the nets that the change touched, and only those, on Metal1 to
# Metal5, with every other wire held as it is.
#
# The detailed router misreads some of release 1.2's stored wires as
# diagonal (DRT-1010) and would route those nets again. So the routing
# session works on its own copy of the database, in which every other signal
# net is special and its wires are special wires of the same shapes, which
# the routers treat as fixed shapes of that net. The touched nets' new wires
# are then copied, opcode by opcode, into the rewired database, whose other
# wires no router has read.
import os
import sys

import odb
from openroad import Design, Tech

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

# Shapes of a wire, for the checks below
def shape_list(wire):
    found = []
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                boxes = [(box.getTechLayer().getName(), *shape.getViaXY(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for box in via.getBoxes()]
                found.extend((name, x + x1, y + y1, x + x2, y + y2) for name, x, y, x1, y1, x2, y2 in boxes)
            else:
                found.append((shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(found)


# Other nets keep no wires and no guides, which the routers leave alone,
# and their wires become special wires of the same shapes, which the
# routers treat as fixed shapes of the net. A special net would be left
# alone too, but the detailed router then fails as it writes the access
# points of such a net's pins.
Op = odb.dbWireDecoder
kept = {}
misread = {}
for net in block.getNets():
    if net.getName() in touched or net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    wire = net.getWire()
    net.clearGuides()
    if wire is None:
        continue
    kept[net.getName()] = shape_list(wire)
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                x, y = shape.getViaXY()
                odb.dbSBox_create(special, shape.getTechVia(), x, y, "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
    odb.dbWire_destroy(wire)
print(f"stored wires held as fixed shapes: {len(kept)} nets")

# Guides, layer jumps for antennas, then detailed routing of the touched nets
tcl("global_route -verbose")
tcl("repair_antennas -jumper_only")
tcl(f"detailed_route -output_drc {reports}.drc.rpt -droute_end_iter {os.environ.get('DROUTE_END_ITER', '64')} "
    "-verbose 1")
tcl(f"check_antennas -report_file {reports}.antenna.rpt -report_violating_nets")
for net in nets:
    if net.getWire() is None:
        fail(f"{net.getName()} was not routed")
moved = [name for name in kept if block.findNet(name).getWire() is not None]
if moved:
    fail(f"the router routed {len(moved)} other nets: {' '.join(moved[:10])}")

# New wires against the stored wires of the nets routed again here
spacing = {layer.getName(): layer.getSpacing() for layer in design.getDb().getTech().getLayers()}
new_shapes = [(net.getName(), shape) for net in nets for shape in shape_list(net.getWire())]
close = []
for name, stored in misread.items():
    for layer, x1, y1, x2, y2 in stored:
        for owner, (other, a1, b1, a2, b2) in new_shapes:
            if other != layer:
                continue
            dx = max(a1 - x2, x1 - a2, 0)
            dy = max(b1 - y2, y1 - b2, 0)
            if dx * dx + dy * dy < spacing[layer] ** 2:
                close.append(f"{owner} and {name} on {layer}")
if close:
    fail(f"new wires within spacing of the stored wires of nets routed again in the session: {'; '.join(sorted(set(close))[:10])}")
print(f"new wires clear of the stored wires of the {len(misread)} nets routed again in the session")

violations = open(f"{reports}.drc.rpt").read().count("violation type") if os.path.exists(f"{reports}.drc.rpt") else 0
if violations:
    fail(f"{violations} routing violations, see {reports}.drc.rpt")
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
        fail(f"{net.getName()} still has a wire in {source}")
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(copy))
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    junctions = {}
    while True:
        op = decoder.next()
        if op == Op.END_DECODE:
            break
        if op == Op.PATH:
            encoder.newPath(result_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == Op.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif op == Op.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()],
                                 result_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == Op.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()],
                                       result_tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif op == Op.POINT:
            x, y = decoder.getPoint()[:2]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == Op.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()[:3]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif op == Op.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(result_tech.findVia(decoder.getTechVia().getName()))
        elif op == Op.RECT:
            encoder.addRect(*decoder.getRect()[:4])
        elif op == Op.ITERM:
            term = decoder.getITerm()
            encoder.addITerm(result_block.findInst(term.getInst().getName()).findITerm(term.getMTerm().getName()))
        elif op == Op.BTERM:
            encoder.addBTerm(result_block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"opcode {op} in the new wire of {net.getName()}")
    encoder.end()
    if shape_list(copy.getWire()) != shape_list(net.getWire()):
        fail(f"the copied wire of {net.getName()} differs from the routed one")
    print(f"routed {net.getName()}: {len(shape_list(copy.getWire()))} shapes, "
          f"{copy.getWire().getLength() / block.getDbUnitsPerMicron():.1f} um")

odb.write_db(result, target)
