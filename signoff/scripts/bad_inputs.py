# Faulty copies of the checks' inputs, each of which one check must fail.
# The tm2 and spare-group cases need openroad -python, the others plain Python.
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

elif kind == "weak-clock-buffer":
    # The buffer on the clock tree net with the most capacitance becomes the
    # kit's weakest. Its pins keep their names, so the SPEF still fits.
    netlist, spef, target = sys.argv[2:5]
    names = {}
    totals = {}
    drivers = {}
    net = None
    for line in open(spef):
        fields = line.split()
        if len(fields) == 2 and re.fullmatch(r"\*\d+", fields[0]):
            names[fields[0]] = re.sub(r"\\(.)", r"\1", fields[1])
        elif len(fields) == 3 and fields[0] == "*D_NET":
            net = fields[1]
            totals[net] = float(fields[2])
        elif len(fields) >= 3 and fields[0] == "*I" and fields[2] == "O":
            instance = fields[1].rsplit(":", 1)[0]
            drivers[net] = names.get(instance, instance)
    text = open(netlist).read()
    clock_nets = sorted((net for net in drivers if names.get(net, net).startswith("clknet_")), key=totals.get, reverse=True)
    for net in clock_nets:
        pattern = r"^(\s*)(sg13g2_buf_(?!1\s)\d+)(\s+\\?" + re.escape(drivers[net]) + r"\s*\()"
        buffer = re.search(pattern, text, re.M)
        if buffer:
            break
    text = text[:buffer.start(2)] + "sg13g2_buf_1" + text[buffer.end(2):]
    open(target, "w").write(text)
    print(f"{drivers[net]}/X {buffer.group(2)} replaced by sg13g2_buf_1, driving {names.get(net, net)} "
          f"({totals[net]:g} in the SPEF's capacitance unit)")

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

elif kind in ("spare-group", "spare-use"):
    # The spare group farthest from any other loses all its cells and tie
    # nets, or a change takes all its gates and flops. Each group
    # stands on a register, so that register is left about that far from the
    # nearest complete group.
    import math

    import odb
    from openroad import Design, Tech

    source, target, prefix = sys.argv[2:5]
    tech = Tech()
    design = Design(tech)
    design.readDb(source)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    groups = {}
    for inst in block.getInsts():
        match = re.match(rf"^{re.escape(prefix)}_(.+)_[a-z]+\d+$", inst.getName())
        if match:
            groups.setdefault(match.group(1), []).append(inst)
    places = {}
    for group, members in groups.items():
        boxes = [inst.getBBox() for inst in members]
        places[group] = (sum(box.xMin() + box.xMax() for box in boxes) / 2 / len(boxes) / dbu,
                         sum(box.yMin() + box.yMax() for box in boxes) / 2 / len(boxes) / dbu)

    def alone(group):
        x, y = places[group]
        return min(math.hypot(x - other[0], y - other[1]) for name, other in places.items() if name != group)

    group = max(places, key=alone)
    if kind == "spare-use":
        # A change takes every gate and flop of the group: each gate drives
        # the next one's first input, and the last drives both flops' D
        gates = sorted((inst for inst in groups[group] if not re.search(r"_(tie\w+|flop)\d+$", inst.getName())),
                       key=lambda inst: inst.getName())
        flops = [inst for inst in groups[group] if re.search(r"_flop\d+$", inst.getName())]
        loads = [[gate] for gate in gates[1:]] + [flops]
        for number, (gate, targets) in enumerate(zip(gates, loads)):
            net = odb.dbNet_create(block, f"{prefix}_{group}_planted{number}")
            gate.setDoNotTouch(False)
            output = [term for term in gate.getITerms() if term.isOutputSignal()][0]
            output.connect(net)
            for load in targets:
                load.setDoNotTouch(False)
                pin = load.findITerm("D") or [term for term in load.getITerms() if term.isInputSignal()][0]
                if pin.getNet() is not None:
                    pin.getNet().setDoNotTouch(False)
                    pin.disconnect()
                pin.connect(net)
        odb.write_db(block.getDataBase(), target)
        print(f"used {len(gates)} gates and {len(flops)} flops of group {group}, "
              f"{alone(group):.1f} um from the nearest other group")
        sys.exit(0)
    nets = {term.getNet().getName() for inst in groups[group] for term in inst.getITerms()
            if term.getNet() is not None and term.getNet().getName().startswith(prefix + "_")}
    for name in nets:
        block.findNet(name).setDoNotTouch(False)
    for inst in groups[group]:
        inst.setDoNotTouch(False)
        odb.dbInst_destroy(inst)
    for name in nets:
        odb.dbNet_destroy(block.findNet(name))
    odb.write_db(block.getDataBase(), target)
    print(f"removed spare group {group} ({len(groups[group])} cells, {len(nets)} nets), "
          f"{alone(group):.1f} um from the nearest other group")

else:
    sys.exit(f"unknown kind {kind}")
