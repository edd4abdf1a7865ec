# Distance from every register of a level to its nearest spare group, and
# the spares' share of the level's cells. Run it with openroad -python.
import argparse
import math
import os
import re
import sys
from collections import Counter, defaultdict


# openroad -python exits 0 after an uncaught exception, so report it as a failure
def crashed(kind, value, trace):
    print(f"FAIL spare_distance: {kind.__name__}: {value}", flush=True)
    os._exit(1)


sys.excepthook = crashed

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--ceiling", type=float, required=True, help="spare cells in percent of the level's cells")
parser.add_argument("--limit", type=float, default=150.0, help="um from a register to its nearest group")
parser.add_argument("--spread", type=float, default=75.0, help="um from a group's centre to its farthest cell")
parser.add_argument("--prefix", default="spare")
parser.add_argument("--unused-only", action="store_true",
                    help="leave out spares that drive a load or whose inputs are no longer tied")
args = parser.parse_args()

# Least content of a group. An XOR2 may stand in for the XNOR2.
CONTENT = {"flop": 2, "inv": 2, "nand": 2, "nor": 2, "mux": 1, "xnor": 1, "buf": 1, "tielo": 1, "tiehi": 1}
KINDS = "|".join(sorted(set(CONTENT) | {"xor"}, key=len, reverse=True))
NAME = re.compile(rf"^{re.escape(args.prefix)}_(.+)_({KINDS})(\d+)$")


def fail(message):
    print(f"FAIL spare_distance: {message}")
    sys.exit(1)


if not os.path.isfile(args.database):
    fail(f"cannot read {args.database}")

from openroad import Design, Tech  # noqa: E402

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
if block is None:
    fail(f"{args.database} holds no design")
dbu = block.getDbUnitsPerMicron()


def center(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def signal_terms(inst, io_type):
    return [term for term in inst.getITerms()
            if term.getMTerm().getSigType() in ("SIGNAL", "CLOCK") and term.getMTerm().getIoType() == io_type]


def tied(net):
    drivers = [term.getInst() for term in net.getITerms() if term.getMTerm().getIoType() == "OUTPUT"]
    return len(drivers) == 1 and not signal_terms(drivers[0], "INPUT") and not net.getBTerms()


def buffer_output(inst):
    inputs, outputs = signal_terms(inst, "INPUT"), signal_terms(inst, "OUTPUT")
    if len(inputs) == 1 and len(outputs) == 1 and re.search(r"buf|dly", inst.getMaster().getName()):
        return outputs[0].getNet()
    return None


# Loads of a net other than the scan path. Hold and output buffers lie
# between a spare flop's Q and the next scan input or the scan-out port, so
# the path is followed through them. Ports are frozen in a metal-only change,
# so a port at the end of such a path is a scan-out.
def other_load(net, driver, scan_path, depth=0):
    if net.getBTerms() and not (scan_path and depth):
        return f"port {net.getBTerms()[0].getName()}"
    for load in net.getITerms():
        if load.getInst().getName() == driver or load.getMTerm().getIoType() == "OUTPUT":
            continue
        name = f"{load.getInst().getName()}/{load.getMTerm().getName()}"
        if scan_path and load.getMTerm().getName() == "SCD":
            continue
        after = buffer_output(load.getInst()) if scan_path and depth < 8 else None
        if after is None:
            return name
        further = other_load(after, load.getInst().getName(), scan_path, depth + 1)
        if further:
            return f"{further} through {name}"
    return None


# A spare is in use once its output has a load or an input has left its tie
# cell. A spare flop's clock and scan enable come from the tree and its Q
# feeds the scan path, so only its D, RESET_B and other loads of Q count. A
# tie cell is in use once it drives a cell other than a spare.
def use(inst, kind):
    for term in signal_terms(inst, "INPUT"):
        pin = term.getMTerm().getName()
        if kind == "flop" and pin not in ("D", "RESET_B"):
            continue
        if term.getNet() is None or not tied(term.getNet()):
            return f"input {pin} not tied"
    for term in signal_terms(inst, "OUTPUT"):
        net = term.getNet()
        if net is None:
            continue
        if kind in ("tielo", "tiehi"):
            loads = [load for load in net.getITerms() if load.getMTerm().getIoType() != "OUTPUT"
                     and not load.getInst().getName().startswith(args.prefix + "_")]
            found = f"{loads[0].getInst().getName()}/{loads[0].getMTerm().getName()}" if loads else None
            found = f"port {net.getBTerms()[0].getName()}" if net.getBTerms() else found
        else:
            found = other_load(net, inst.getName(), kind == "flop")
        if found:
            return f"output {term.getMTerm().getName()} drives {found}"
    return None


# Cells: standard-cell instances other than fill and taps. Macros (the tiles
# and SRAMs at the top) are not cells of the level.
cells = 0
registers = []
groups = defaultdict(list)
used = defaultdict(list)
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or master.getType() in ("CORE_SPACER", "CORE_WELLTAP"):
        continue
    if not master.getType().startswith("CORE"):
        continue
    cells += 1
    name = inst.getName()
    if name.startswith(args.prefix + "_"):
        match = NAME.match(name)
        if not match:
            fail(f"spare instance {name} does not name its group and kind")
        groups[match.group(1)].append((match.group(2), inst))
        reason = use(inst, match.group(2)) if args.unused_only else None
        if reason:
            used[match.group(1)].append((match.group(2), inst))
            print(f"used: {name} ({master.getName()}), {reason}")
            if match.group(2) == "flop":
                registers.append((name, *center(inst)))
        continue

    # Registers: flops (CLK) and latches (GATE, GATE_N). Clock gates belong
    # to the clock tree.
    pins = {term.getName() for term in master.getMTerms()}
    if "gcp" in master.getName():
        continue
    if pins & {"CLK", "GATE", "GATE_N"}:
        registers.append((name, *center(inst)))

print(f"cells: {cells} standard-cell instances of {os.path.basename(args.database)}, "
      "fill, taps and macros not counted")
if not cells:
    fail(f"no cells in {args.database}")
if not registers:
    fail(f"no registers in {args.database}")
if not groups:
    fail(f"no spare cells named {args.prefix}_* in {args.database}")


def shortfall(members):
    kinds = Counter("xnor" if kind == "xor" else kind for kind, _ in members)
    return [f"{count - kinds[kind]} {kind}" for kind, count in CONTENT.items() if kinds[kind] < count]


# Each group stands at the centre of its cells. With used spares left out,
# a group stands at the centre of its unused gates and flops, and counts
# while it has any. The kinds it now lacks are printed.
problems = []
places = {}
spread = 0.0
for group, members in sorted(groups.items()):
    missing = shortfall(members)
    if missing:
        problems.append(f"group {group} lacks {', '.join(missing)}")
        continue
    taken = {inst.getName() for _, inst in used[group]}
    unused = [(kind, inst) for kind, inst in members if inst.getName() not in taken]
    missing = shortfall(unused)
    if missing:
        print(f"group {group} short of {', '.join(missing)} after the change")
    logic = [(kind, inst) for kind, inst in unused if not kind.startswith("tie")]
    if not logic:
        print(f"group {group} has no unused gate or flop after the change, not counted")
        continue
    points = [center(inst) for _, inst in (logic if taken else members)]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    places[group] = (x, y)
    reach = max(math.hypot(point[0] - x, point[1] - y) for point in points)
    if reach > args.spread:
        problems.append(f"group {group} spreads {reach:.1f} um from its centre, over {args.spread:g} um")
    spread = max(spread, reach)

used_cells = sum(len(members) for members in used.values())
spare_cells = sum(len(members) for members in groups.values()) - used_cells
share = 100.0 * spare_cells / cells
if args.unused_only:
    print(f"used spares: {used_cells} left out, in {sum(1 for members in used.values() if members)} groups")
print(f"groups: {len(groups)} ({len(places)} counted), {spare_cells} spare cells"
      f"{' unused' if args.unused_only else ''}, {share:.2f}% of {cells} cells, ceiling {args.ceiling:g}%")
print(f"group spread: {spread:.1f} um at most from a group's centre to its cells")
if share >= args.ceiling:
    problems.append(f"spare cells {share:.2f}% of the cells, not under {args.ceiling:g}%")
if not places:
    fail("no complete spare group; " + "; ".join(problems))

worst = None
over = 0
for name, x, y in registers:
    group, place = min(places.items(), key=lambda item: math.hypot(item[1][0] - x, item[1][1] - y))
    distance = math.hypot(place[0] - x, place[1] - y)
    if distance > args.limit:
        over += 1
    if worst is None or distance > worst[0]:
        worst = (distance, name, x, y, group)
distance, name, x, y, group = worst
print(f"largest distance: {distance:.1f} um from register {name} at ({x:.1f}, {y:.1f}) to group {group}, "
      f"{len(registers)} registers")
if over:
    problems.append(f"{over} registers over {args.limit:g} um from a spare group")

detail = (f"{len(registers)} registers, largest distance {distance:.1f} um ({name}), {len(places)} groups, "
          f"{spare_cells} spare cells, {share:.2f}% of {cells} cells")
if args.unused_only:
    detail += f", {used_cells} used spares left out"
if problems:
    print(f"FAIL spare_distance: {'; '.join(problems)}; {detail}")
    sys.exit(1)
print(f"PASS spare_distance: {detail}")
