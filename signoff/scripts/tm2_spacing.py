# TopMetal2 wide-line spacing (the kit's TM2.bR), from a database or a GDS.
# Run it with openroad -python, which has both odb and klayout.
import os
import sys

import klayout.db as kdb


# openroad -python exits 0 after an uncaught exception, so report it as a failure
def crashed(kind, value, trace):
    print(f"FAIL tm2_spacing: {kind.__name__}: {value}", flush=True)
    os._exit(1)


sys.excepthook = crashed

SPACING = 5.0
WIDE = 5.0
RUN = 50.0

if len(sys.argv) != 2:
    sys.exit("usage: tm2_spacing.py DATABASE.odb|LAYOUT.gds")
source = sys.argv[1]


def fail(message):
    print(f"FAIL tm2_spacing: {message}")
    sys.exit(1)


metal = kdb.Region()
try:
    if source.endswith(".gds"):
        layout = kdb.Layout()
        layout.read(source)
        unit = layout.dbu
        index = layout.find_layer(134, 0)
        top = layout.top_cell()
        if index is not None and top is not None:
            metal.insert(top.begin_shapes_rec(index))
    else:
        import odb
        from openroad import Design, Tech

        tech = Tech()
        design = Design(tech)
        design.readDb(source)
        block = design.getBlock()
        unit = 1.0 / block.getDbUnitsPerMicron()
        layer = block.getDataBase().getTech().findLayer("TopMetal2")
        if layer is None:
            fail(f"{source} has no TopMetal2 layer")

        def add(shape):
            metal.insert(kdb.Box(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))

        # Supply wires, signal wires, block pins and the macros' own shapes
        for net in block.getNets():
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia():
                        for via_box in box.getViaBoxes([]):
                            if via_box.getTechLayer() == layer:
                                add(via_box)
                    elif box.getTechLayer() == layer:
                        add(box)
            if net.getWire() is not None:
                paths = odb.dbWirePathItr()
                paths.begin(net.getWire())
                path = odb.dbWirePath()
                while paths.getNextPath(path):
                    segment = odb.dbWirePathShape()
                    while paths.getNextShape(segment):
                        if not segment.shape.isVia() and segment.shape.getTechLayer() == layer:
                            add(segment.shape)
        for term in block.getBTerms():
            for pin in term.getBPins():
                for box in pin.getBoxes():
                    if box.getTechLayer() == layer:
                        add(box)
        for inst in block.getInsts():
            master = inst.getMaster()
            transform = inst.getTransform()
            boxes = [box for mterm in master.getMTerms() for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            boxes += list(master.getObstructions())
            for box in boxes:
                if box.getTechLayer() == layer:
                    corners = [odb.Point(box.xMin(), box.yMin()), odb.Point(box.xMax(), box.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs, ys = sorted(corner.x() for corner in corners), sorted(corner.y() for corner in corners)
                    metal.insert(kdb.Box(xs[0], ys[0], xs[1], ys[1]))
except Exception as error:
    fail(f"cannot read {source} ({error})")

# The wide parts are those that survive a shrink and regrow by half the width,
# as in the kit's deck. Every pair of facing edges with a parallel run of over
# 50 um is measured, up to twice the limit so that the closest pair is known
# when it passes, and a pair counts when one of its edges bounds a wide part.
metal.merge()
half = round(WIDE / 2 / unit)
wide = metal.sized(-half).sized(half)


def on_wide(edge):
    centre = edge.bbox().center()
    return not wide.interacting(kdb.Region(kdb.Box(centre.x - 1, centre.y - 1, centre.x + 1, centre.y + 1))).is_empty()


facing = metal.space_check(round(2 * SPACING / unit), False, kdb.Metrics.Euclidian, None, round(RUN / unit) + 1, None)
pairs = [pair for pair in facing.each() if on_wide(pair.first) or on_wide(pair.second)]
shapes = f"{metal.count()} TopMetal2 shapes, {wide.count()} wider than {WIDE:g} um"
if not pairs:
    print(f"PASS tm2_spacing: {shapes}, no two run side by side for over {RUN:g} um "
          f"within {2 * SPACING:g} um")
    sys.exit(0)

closest = min(pairs, key=lambda pair: pair.distance())
box = closest.bbox()
gap = closest.distance() * unit
detail = (f"{shapes}, closest pair {gap:.3f} um apart at ({box.left * unit:.1f}, {box.bottom * unit:.1f}) to "
          f"({box.right * unit:.1f}, {box.top * unit:.1f})")
if gap < SPACING - 1e-6:
    closer = sum(1 for pair in pairs if pair.distance() * unit < SPACING - 1e-6)
    print(f"FAIL tm2_spacing: {detail}, {closer} edge pairs under {SPACING:g} um")
    sys.exit(1)
print(f"PASS tm2_spacing: {detail}, limit {SPACING:g} um")
