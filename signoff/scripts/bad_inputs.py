# Faulty copies of the checks' inputs, each of which one check must fail.
# The tm2 case needs openroad -python, the others plain Python.
import csv
import re
import sys

kind = sys.argv[1]

if kind == "ungate":
    # The first clock gate is taken out and its clock passed straight on
    source, target = sys.argv[2:4]
    text = open(source).read()
    gate = re.search(r"\n\s*sg13g2_slgcp_1\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S)
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", gate.group(2)))
    text = text.replace(gate.group(0), f"\n  assign {pins['GCLK']} = {pins['CLK']};")
    open(target, "w").write(text)
    print(f"removed clock gate {gate.group(1)}")

elif kind == "current":
    # The segment with the most current carries a thousand times as much
    source, target = sys.argv[2:4]
    rows = list(csv.reader(open(source)))
    worst = max(range(1, len(rows)), key=lambda index: abs(float(rows[index][-1])))
    rows[worst][-1] = f"{float(rows[worst][-1]) * 1000:.4e}"
    csv.writer(open(target, "w", newline="")).writerows(rows)
    print(f"raised row {worst} to {rows[worst][-1]} A")

elif kind == "tm2":
    # Two TopMetal2 lines 6 um wide and 60 um long, 4 um apart, on a net of
    # their own, from a corner given in um clear of the grid
    import odb
    from openroad import Design, Tech

    source, target, x_um, y_um = sys.argv[2:6]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    layer = block.getDataBase().getTech().findLayer("TopMetal2")
    net = odb.dbNet_create(block, "tm2_pair")
    net.setSpecial()
    net.setSigType("POWER")
    wire = odb.dbSWire_create(net, "ROUTED")
    x, y = round(float(x_um) * dbu), round(float(y_um) * dbu)
    for offset in (0, 10 * dbu):
        odb.dbSBox_create(wire, layer, x, y + offset, x + 60 * dbu, y + offset + 6 * dbu, "STRIPE")
    odb.write_db(block.getDataBase(), target)
    print(f"added two TopMetal2 lines 4 um apart at ({x / dbu}, {y / dbu})")

else:
    sys.exit(f"unknown kind {kind}")
