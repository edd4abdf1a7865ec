# Version 0x02 on release 1.2's routed top: rewires existing cells, spare
# gates and tie cells, and adds, removes, resizes or moves no cell.
#
# BANK reads ACTIVE and BUSY from the next state of their registers, so the
# read multiplexer's pin on each register's output moves to the register's
# D net. ID bit 8 loses the ID read term by a tie-low on that term's input
# of its cone, and bit 9 gains it through a spare NAND2 and MUX2 of the
# group nearest the read logic.
import math
import os
import re
import sys

import odb

source, target, touched_path, spares_path = sys.argv[1:5]
database = odb.dbDatabase.create()
odb.read_db(database, source)
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    print(f"rewire: {message}")
    os._exit(1)


def plain(name):
    return name.replace("\\", "")


def register(prefix):
    found = [inst for inst in block.getInsts() if plain(inst.getName()).startswith(prefix + "$")]
    if len(found) != 1:
        fail(f"{len(found)} registers named {prefix}")
    return found[0]


def driver(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def is_buffer(inst):
    return re.match(r"sg13g2_(buf|dlygate)", inst.getMaster().getName()) is not None


def is_register(inst):
    master = inst.getMaster()
    return master.isBlock() or re.match(r"sg13g2_(s?df|dl[lh])", master.getName()) is not None


def logical_source(net):
    while True:
        term = driver(net)
        if term is None or not is_buffer(term.getInst()):
            return net
        net = term.getInst().findITerm("A").getNet()


def inputs(inst):
    return [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]


def port_source(net):
    net = logical_source(net)
    terms = list(net.getBTerms())
    return terms[0].getName() if terms else None


def reached(term, depth=8):
    """Register pins that a load pin's signal reaches through logic."""
    ends = set()
    pending = [(term, 0)]
    while pending:
        term, level = pending.pop()
        inst = term.getInst()
        if is_register(inst):
            ends.add((plain(inst.getName()), term.getMTerm().getName()))
            continue
        if level == depth:
            ends.add(("<deep>", ""))
            continue
        for out in inst.getITerms():
            if out.isOutputSignal() and out.getNet() is not None:
                pending.extend((load, level + 1) for load in out.getNet().getITerms() if load.isInputSignal())
    return ends


def cone_terms(net, depth=6):
    """Input pins of the logic that drives a net, down to registers and ports."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        net, level = pending.pop()
        term = driver(net)
        if term is None or level == depth:
            continue
        inst = term.getInst()
        if is_register(inst) or inst.getName() in seen:
            continue
        seen.add(inst.getName())
        for pin in inputs(inst):
            found.append(pin)
            pending.append((pin.getNet(), level + 1))
    return found


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


pins_before = {net.getName(): sorted((term.getInst().getName(), term.getMTerm().getName()) for term in net.getITerms())
               for net in block.getNets()}
cells_before = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient().__str__())
                for inst in block.getInsts()}
moves = []


# Spare cells and their tie nets are dont-touch, and keep the mark
def move(term, net):
    old = term.getNet()
    moves.append(f"{plain(term.getInst().getName())}/{term.getMTerm().getName()}: "
                 f"{plain(old.getName()) if old else '-'} -> {plain(net.getName())}")
    held = [item for item in (old, net, term.getInst()) if item is not None and item.isDoNotTouch()]
    for item in held:
        item.setDoNotTouch(False)
    if old is not None:
        term.disconnect()
    term.connect(net)
    for item in held:
        item.setDoNotTouch(True)


# BANK levels from the registers' next state
read_registers = [inst for inst in block.getInsts() if re.match(r"hrdata\[\d+\]\$", plain(inst.getName()))]
read_pins = {(plain(inst.getName()), "D") for inst in read_registers}
for name in ("u_ahb.bank_active", "u_ahb.frame_busy"):
    level = register(name)
    state = level.findITerm("Q").getNet()
    next_state = level.findITerm("D").getNet()
    read_side = [term for term in state.getITerms()
                 if term.isInputSignal() and term.getInst() != level and reached(term) <= read_pins]
    if len(read_side) != 1:
        fail(f"{len(read_side)} read multiplexer pins on {name}")
    move(read_side[0], next_state)

# ID read term: haddr[4:2] all low (a NOR3 of the three address bits)
index_zero = None
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("sg13g2_nor3"):
        if sorted(port_source(term.getNet()) or "" for term in inputs(inst)) == ["haddr[2]", "haddr[3]", "haddr[4]"]:
            index_zero = inst.findITerm("Y").getNet()
if index_zero is None:
    fail("no decode of haddr[4:2] == 0")

# Bit 8: the ID term's input of its AND-OR cone is tied low. Its partner in
# the AND pair is the register read qualifier (no reply, legal access, the
# register region).
bit8 = register("hrdata[8]")
term_pins = [term for term in cone_terms(bit8.findITerm("D").getNet()) if term.getNet() == index_zero]
if len(term_pins) != 1 or not re.match(r"sg13g2_a\d+oi", term_pins[0].getInst().getMaster().getName()):
    fail("the ID term of hrdata[8] is not a single AND-OR-invert input")
id_pin = term_pins[0]
pin_name = id_pin.getMTerm().getName()
partner = id_pin.getInst().findITerm(pin_name[:-1] + ("2" if pin_name.endswith("1") else "1"))
qualifier = partner.getNet()

# Spare group nearest the read logic
read_logic = [id_pin.getInst(), driver(index_zero).getInst(), driver(qualifier).getInst()]
bit9 = register("hrdata[9]")
bit9_data = logical_source(bit9.findITerm("D").getNet())
read_logic.append(driver(bit9_data).getInst())
x = sum(centre(inst)[0] for inst in read_logic) / len(read_logic)
y = sum(centre(inst)[1] for inst in read_logic) / len(read_logic)
groups = {}
for inst in block.getInsts():
    match = re.match(r"^spare_(.+)_([a-z]+)(\d+)$", inst.getName())
    if match:
        groups.setdefault(match.group(1), {})[match.group(2) + match.group(3)] = inst
group = min(groups, key=lambda name: math.dist((x, y), centre(groups[name]["mux0"])))
spare = groups[group]
tie_low = spare["tielo1"].findITerm("L_LO").getNet()
tie_high = spare["tiehi0"].findITerm("L_HI").getNet()
for gate in ("nand0", "mux0"):
    if any(term.getNet() is not None for term in spare[gate].getITerms() if term.isOutputSignal()):
        fail(f"spare_{group}_{gate} already drives a net")
move(id_pin, tie_low)

# Bit 9: ID select = NAND2(haddr[4:2] == 0, qualifier), and the data takes
# 1 where it is low
select = odb.dbNet_create(block, "eco1_id_select_n")
move(spare["nand0"].findITerm("A"), index_zero)
move(spare["nand0"].findITerm("B"), qualifier)
move(spare["nand0"].findITerm("Y"), select)
merged = odb.dbNet_create(block, "eco1_hrdata9_data")
loads = [term for term in bit9_data.getITerms() if term.isInputSignal()]
if len(loads) != 1:
    fail(f"the read data of hrdata[9] has {len(loads)} loads")
move(loads[0], merged)
move(spare["mux0"].findITerm("S"), select)
move(spare["mux0"].findITerm("A0"), tie_high)
move(spare["mux0"].findITerm("A1"), bit9_data)
move(spare["mux0"].findITerm("X"), merged)

# Metal only
cells_after = {inst.getName(): (inst.getMaster().getName(), inst.getLocation(), inst.getOrient().__str__())
               for inst in block.getInsts()}
if cells_after != cells_before:
    fail("a cell was added, removed, resized or moved")

# Nets whose pins changed are routed again by the next step, which reads
# their old wires first
touched = []
for net in block.getNets():
    pins = sorted((term.getInst().getName(), term.getMTerm().getName()) for term in net.getITerms())
    if pins_before.get(net.getName(), []) != pins:
        if net.getSigType() != "SIGNAL":
            fail(f"the change touches {net.getSigType()} net {net.getName()}")
        touched.append(net.getName())

for line in moves:
    print("moved", line)
print(f"spares used: spare_{group}_nand0 spare_{group}_mux0 spare_{group}_tielo1 spare_{group}_tiehi0 "
      f"(group {group}, {math.dist((x, y), centre(spare['mux0'])):.1f} um from the read logic)")
print(f"nets touched: {len(touched)}: {' '.join(plain(name) for name in sorted(touched))}")

with open(touched_path, "w") as out:
    out.write("".join(f"{name}\n" for name in sorted(touched)))
with open(spares_path, "w") as out:
    out.write("# Generated by eco/rewire.py: spare cells that version 0x02 uses, their cell, group and use\n")
    out.write(f"spare_{group}_nand0\tsg13g2_nand2_1\t{group}\tID select, low on a register read of ID\n")
    out.write(f"spare_{group}_mux0\tsg13g2_mux2_1\t{group}\tID bit 9 of the read data, high on an ID read\n")
    out.write(f"spare_{group}_tielo1\tsg13g2_tielo\t{group}\tties off the ID term of read data bit 8\n")
    out.write(f"spare_{group}_tiehi0\tsg13g2_tiehi\t{group}\tthe 1 of ID bit 9 at the multiplexer\n")
odb.write_db(database, target)
