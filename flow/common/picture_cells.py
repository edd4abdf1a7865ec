# Macros, placed cells, keep-outs, straps and pins of a database as a table
# for the picture
import os
import re
import sys

from openroad import Design, Tech

database, table = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(database)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
hardened = set(os.environ.get("HARDENED_MACROS", "").split())


def kind(inst):
    master = inst.getMaster()
    name = master.getName()
    group = re.match(r"^g_group\\?\[(\d+)\\?\]", inst.getName())
    if name in hardened:
        return "block"
    if master.isBlock():
        return "sram"
    if "gcp" in name:
        return "clock_gate"
    if name.startswith(("sg13g2_sdf", "sg13g2_df")):
        return f"group{group.group(1)}" if group else "flop"
    if name.startswith(("sg13g2_buf", "sg13g2_inv")):
        return "buffer"
    return "logic"


def row(out, name, box):
    out.write(f"{name}\t{box.xMin() / dbu}\t{box.yMin() / dbu}\t{box.xMax() / dbu}\t{box.yMax() / dbu}\n")


with open(table, "w") as out:
    row(out, "die", block.getDieArea())
    for blockage in block.getBlockages():
        row(out, "keepout", blockage.getBBox())
    for inst in block.getInsts():
        row(out, kind(inst), inst.getBBox())
    for net in block.getNets():
        if not net.isSpecial():
            continue
        for wire in net.getSWires():
            for shape in wire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() in ("Metal4", "Metal5"):
                    row(out, shape.getTechLayer().getName(), shape)
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                row(out, "pin", box)
