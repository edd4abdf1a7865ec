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


# Cells: standard-cell instances other than fill and taps. Macros (the tiles
# and SRAMs at the top) are not cells of the level.
cells = 0
registers = []
groups = defaultdict(list)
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

# Each group stands at the centre of its cells
problems = []
places = {}
spread = 0.0
for group, members in sorted(groups.items()):
    kinds = Counter("xnor" if kind == "xor" else kind for kind, _ in members)
    missing = [f"{count - kinds[kind]} {kind}" for kind, count in CONTENT.items() if kinds[kind] < count]
    if missing:
        problems.append(f"group {group} lacks {', '.join(missing)}")
        continue
    points = [center(inst) for _, inst in members]
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    places[group] = (x, y)
    reach = max(math.hypot(point[0] - x, point[1] - y) for point in points)
    if reach > args.spread:
        problems.append(f"group {group} spreads {reach:.1f} um from its centre, over {args.spread:g} um")
    spread = max(spread, reach)

spare_cells = sum(len(members) for members in groups.values())
share = 100.0 * spare_cells / cells
print(f"groups: {len(groups)} ({len(places)} complete), {spare_cells} spare cells, "
      f"{share:.2f}% of {cells} cells, ceiling {args.ceiling:g}%")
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
if problems:
    print(f"FAIL spare_distance: {'; '.join(problems)}; {detail}")
    sys.exit(1)
print(f"PASS spare_distance: {detail}")
