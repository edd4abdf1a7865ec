# Clock tree of a database as a table for the clock picture
import collections
import os
import sys

import odb
from openroad import Design, Tech

database, table, *clocks = sys.argv[1:]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
hardened = set(os.environ.get("HARDENED_MACROS", "").split())


def microns(box):
    return [value / dbu for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def center(box):
    x0, y0, x1, y1 = microns(box)
    return (x0 + x1) / 2, (y0 + y1) / 2


def cell_kind(inst):
    name = inst.getName()
    master = inst.getMaster().getName()
    if "gcp" in master:
        return "gate"
    if name.startswith("clkload"):
        return "load"
    if master.startswith("sg13g2_inv"):
        return "inverter"
    if name.startswith("trunk_buffer"):
        return "trunk"
    if name.startswith(("clock_balance", "leaf_balance", "clock_skew")):
        return "balance"
    if name.startswith("clock_eco"):
        return "eco"
    return "buffer"


def sink_kind(term):
    master = term.getInst().getMaster()
    if master.getName() in hardened:
        return "tile"
    if master.isBlock():
        return "sram"
    if master.isSequential():
        return "flop"
    return "other"


# Centre lines of the routed segments, vias left out
def segments(wire):
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            x0, y0, x1, y1 = microns(box)
            if x1 - x0 >= y1 - y0:
                half = (y1 - y0) / 2
                yield box.getTechLayer().getName(), x0 + half, y0 + half, x1 - half, y0 + half
            else:
                half = (x1 - x0) / 2
                yield box.getTechLayer().getName(), x0 + half, y0 + half, x0 + half, y1 - half


def write(*fields):
    out.write("\t".join(f"{field:.3f}" if isinstance(field, float) else str(field) for field in fields) + "\n")


with open(table, "w") as out:
    write("database", block.getName(), database)
    write("die", *microns(block.getDieArea()))
    write("core", *microns(block.getCoreArea()))
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            kind = "block" if inst.getMaster().getName() in hardened else "sram"
            write(kind, inst.getName().removesuffix(".u_macro").split(".")[-1], *microns(inst.getBBox()))

    # Walk each clock from its port through buffers, inverters and the clock
    # input of every gate
    for clock in clocks:
        port = block.findBTerm(clock)
        write("port", clock, *center(port.getBBox()))
        cells = collections.Counter()
        sinks = collections.Counter()
        length = collections.Counter()
        unrouted = 0
        nets = [port.getNet()]
        seen = set()
        while nets:
            net = nets.pop()
            if net.getId() in seen:
                continue
            seen.add(net.getId())
            driver = port
            loads = []
            for term in net.getITerms():
                if term.isOutputSignal():
                    driver = term
                elif term.isInputSignal():
                    loads.append(term)

            for term in loads:
                inst = term.getInst()
                master = inst.getMaster().getName()
                if master.startswith("sg13g2_antenna"):
                    continue
                through = master.startswith(("sg13g2_buf", "sg13g2_inv")) or (
                    "gcp" in master and term.getMTerm().getName() == "CLK")
                if through:
                    kind = cell_kind(inst)
                    cells[kind] += 1
                    write("cell", kind, clock, *center(inst.getBBox()), inst.getName())
                    for output in inst.getITerms():
                        if output.isOutputSignal() and output.getNet():
                            nets.append(output.getNet())
                else:
                    kind = sink_kind(term)
                    sinks[kind] += 1
                    write("sink", kind, clock, *center(term.getBBox()), f"{inst.getName()}/{term.getMTerm().getName()}")

            # A net without wires is drawn as straight lines from its driver
            if net.getWire():
                for layer, *line in segments(net.getWire()):
                    length[layer] += abs(line[2] - line[0]) + abs(line[3] - line[1])
                    write("wire", clock, layer, *line)
            else:
                unrouted += 1
                start = center(driver.getBBox())
                for term in loads:
                    write("line", clock, *start, *center(term.getBBox()))

        print(f"clock {clock}: {len(seen)} nets, {unrouted} without wires")
        print(f"clock {clock} cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(cells.items())))
        print(f"clock {clock} sinks: " + ", ".join(f"{kind} {count}" for kind, count in sorted(sinks.items())))
        print(f"clock {clock} wire (um): " + ", ".join(f"{layer} {value:.0f}" for layer, value in sorted(length.items())))
