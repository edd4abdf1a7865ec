# Placed cells, straps and pins of a database as a table for the picture
import re
import sys

from openroad import Design, Tech

database, table = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def kind(inst):
    master = inst.getMaster().getName()
    group = re.match(r"^g_group\\?\[(\d+)\\?\]", inst.getName())
    if "gcp" in master:
        return "clock_gate"
    if group and "df" in master:
        return f"group{group.group(1)}"
    if "df" in master:
        return "edge"
    if master.startswith("sg13g2_buf") or master.startswith("sg13g2_inv"):
        return "buffer"
    return "logic"


with open(table, "w") as out:
    die = block.getDieArea()
    out.write(f"die\t{die.xMin() / dbu}\t{die.yMin() / dbu}\t{die.xMax() / dbu}\t{die.yMax() / dbu}\n")
    for inst in block.getInsts():
        box = inst.getBBox()
        out.write(f"{kind(inst)}\t{box.xMin() / dbu}\t{box.yMin() / dbu}\t{box.xMax() / dbu}\t{box.yMax() / dbu}\n")
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia():
                    continue
                layer = shape.getTechLayer().getName()
                if layer in ("Metal4", "Metal5"):
                    out.write(f"{layer}\t{shape.xMin() / dbu}\t{shape.yMin() / dbu}\t"
                              f"{shape.xMax() / dbu}\t{shape.yMax() / dbu}\n")
    for term in block.getBTerms():
        for pin in term.getBPins():
            for box in pin.getBoxes():
                if term.getSigType() not in ("POWER", "GROUND"):
                    out.write(f"pin\t{box.xMin() / dbu}\t{box.yMin() / dbu}\t{box.xMax() / dbu}\t{box.yMax() / dbu}\n")
