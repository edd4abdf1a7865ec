# Top floorplan: die, tile row, SRAM stacks, keep-outs and pins, on OpenDB
#
# The die follows from the measured areas. With 56 lags, the top's cells
# after scan take 171,700 um2 and the six SRAMs 471,700 um2, so 52% needs
# 1,237,200 um2 of core outside the tiles. With the four tiles (637.44 x
# 1,256.22 um, 3,203,100 um2) that is a core of 4,440,300 um2, and at 1.5:1
# with 30.24 um margins a die of about 2,657 x 1,769 um. The core is then
# 2,596.32 um wide, which leaves channels of 15.36 um in the tile row, and
# 1,708.56 um high (452 rows). The spine under the tiles is 452.34 um high,
# of which one SRAM stack takes 330.46 um (two 118.78 um macros and a 92.90
# um channel, whole rows), and the band above it the remaining 121.88 um. If
# the tile row is wider than the core that 52% gives, the row sets the width
# instead, with channels of TILE_CHANNEL.

import importlib.util
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_scan.odb")
design.evalTclString(f"set_thread_count {env['THREADS']}")
block = design.getBlock()
db_tech = tech.getDB().getTech()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


def um(value):
    return value / dbu


def snap_up(value, pitch):
    return math.ceil(value / pitch) * pitch


def snap_down(value, pitch):
    return math.floor(value / pitch) * pitch


# Macros by name
tiles = sorted((inst for inst in block.getInsts() if inst.getMaster().getName() == "corr_tile"),
               key=lambda inst: inst.getName())
if [inst.getName() for inst in tiles] != [f"u_tile{index}" for index in range(4)]:
    sys.exit(f"expected u_tile0 to u_tile3, found {[inst.getName() for inst in tiles]}")


def sram(unit):
    found = [inst for inst in block.getInsts()
             if inst.getMaster().isBlock() and re.search(rf"\b{unit}\b", inst.getName())]
    if len(found) != 1:
        sys.exit(f"no single SRAM for {unit}: {[inst.getName() for inst in found]}")
    return found[0]


# Each stack lists its upper macro first. The lower one is mirrored, so the
# pins of both face the channel between them.
stacks = {
    "result_a": [sram("u_result_mem0"), sram("u_result_mem1")],
    "code": [sram("u_code_bank0"), sram("u_code_bank1")],
    "result_b": [sram("u_result_mem2"), sram("u_result_mem3")],
}

# Measured areas
site = None
cell_area = 0
sram_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    area = master.getWidth() * master.getHeight()
    if master.getName() == "corr_tile":
        continue
    if master.isBlock():
        sram_area += area
    else:
        cell_area += area
        if site is None and master.getSite() is not None:
            site = master.getSite()
own_area = cell_area + sram_area
tile_master = tiles[0].getMaster()
tile_width = tile_master.getWidth()
tile_height = tile_master.getHeight()
tile_area = 4 * tile_width * tile_height
site_width = site.getWidth()
row_height = site.getHeight()

# Die and core
x_pitch = to_dbu(0.48)
y_pitch = to_dbu(0.42)
margin_x = snap_up(to_dbu(float(env["CORE_MARGIN"])), x_pitch)
margin_y = snap_up(to_dbu(float(env["CORE_MARGIN"])), y_pitch)
utilization = float(env["CORE_UTILIZATION"])
aspect = float(env["CORE_ASPECT"])
channel = snap_up(to_dbu(float(env["TILE_CHANNEL"])), x_pitch)
channel_max = to_dbu(25.0)

# Die height at which the target is met: (aspect h - 2 mx)(h - 2 my) = core
core_needed = own_area / utilization + tile_area
a = aspect
b = -(2 * aspect * margin_y + 2 * margin_x)
c = 4 * margin_x * margin_y - core_needed
die_height_target = (-b + math.sqrt(b * b - 4 * a * c)) / (2 * a)
core_width_target = snap_up(aspect * die_height_target - 2 * margin_x, site_width)
row_width = 4 * tile_width + 3 * channel
core_width = max(row_width, core_width_target)
if core_width > row_width:
    channel = min(channel_max, snap_down((core_width - 4 * tile_width) // 3, x_pitch))
    row_width = 4 * tile_width + 3 * channel
die_width = core_width + 2 * margin_x
core_height = snap_down(die_width / aspect - 2 * margin_y, row_height)
die_height = core_height + 2 * margin_y

# The outline is frozen with the RTL, so a later netlist fills it rather
# than moving it
if env.get("DIE_SIZE"):
    frozen_width, frozen_height = (to_dbu(float(value)) for value in env["DIE_SIZE"].split())
    if own_area / ((frozen_width - 2 * margin_x) * (frozen_height - 2 * margin_y) - tile_area) > float(env["UTILIZATION_MAX"]):
        sys.exit("the frozen outline is too small for this netlist")
    die_width = frozen_width
    die_height = frozen_height
    core_width = die_width - 2 * margin_x
    core_height = snap_down(die_height - 2 * margin_y, row_height)
    channel = min(channel_max, snap_down((core_width - 4 * tile_width) // 3, x_pitch))
    row_width = 4 * tile_width + 3 * channel
die = (0, 0, die_width, die_height)
core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)

design.evalTclString(
    f"initialize_floorplan -die_area {{0 0 {um(die_width):.3f} {um(die_height):.3f}}} "
    f"-core_area {{{um(core[0]):.3f} {um(core[1]):.3f} {um(core[2]):.3f} {um(core[3]):.3f}}} "
    f"-site {site.getName()}")

# Tracks on the cells' own grid (the kit's default tracks miss it)
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")
for layer in ("TopMetal1", "TopMetal2"):
    design.evalTclString(f"make_tracks {layer}")

# Tile row along the north edge of the core, centred
tile_y = core[3] - tile_height
row_x = core[0] + snap_down((core_width - row_width) // 2, x_pitch)
for index, inst in enumerate(tiles):
    inst.setOrient("R0")
    inst.setLocation(row_x + index * (tile_width + channel), tile_y)
    inst.setPlacementStatus("FIRM")

# No logic in the channels between tiles
for left, right in zip(tiles, tiles[1:]):
    odb.dbBlockage_create(block, left.getBBox().xMax(), tile_y, right.getBBox().xMin(), core[3])

# SRAM stacks on the south edge of the core. The code banks sit under the
# middle of the row. Result block A is centred under the junction of tiles 0
# and 1 and block B under that of tiles 2 and 3, each moved outwards where
# that leaves less than two halos to the code banks.
halo = to_dbu(float(env["SRAM_HALO"]))
sram_height = stacks["code"][0].getMaster().getHeight()
upper_y = core[1] + snap_up(sram_height + to_dbu(float(env["SRAM_CHANNEL"])), row_height)


def junction(left, right):
    return (left.getBBox().xMax() + right.getBBox().xMin()) // 2


code_width = stacks["code"][0].getMaster().getWidth()
result_width = stacks["result_a"][0].getMaster().getWidth()
code_x = snap_down(junction(tiles[1], tiles[2]) - code_width // 2, x_pitch)
result_a_x = min(junction(tiles[0], tiles[1]) - result_width // 2, code_x - 2 * halo - result_width)
result_b_x = max(junction(tiles[2], tiles[3]) - result_width // 2, code_x + code_width + 2 * halo)
columns = {
    "result_a": snap_down(result_a_x, x_pitch),
    "code": code_x,
    "result_b": snap_up(result_b_x, x_pitch),
}
extents = {}
for name, (upper, lower) in stacks.items():
    x = columns[name]
    upper.setOrient("R0")
    upper.setLocation(x, upper_y)
    lower.setOrient("MX")
    lower.setLocation(x, core[1])
    for inst in (upper, lower):
        inst.setPlacementStatus("FIRM")
    extents[name] = (x, x + upper.getMaster().getWidth())
if extents["result_a"][0] - halo < core[0] or extents["result_b"][1] + halo > core[2]:
    sys.exit("the SRAM stacks and their halos do not fit in the core's width")
stack_top = upper_y + sram_height

# No rows, and so no rails, under the macros or within 1 um of them
design.evalTclString("cut_rows -halo_width_x 1.0 -halo_width_y 1.0")
band = tile_y - stack_top
print(f"stack channel {um(upper_y - core[1] - sram_height):.2f} um, band {um(band):.2f} um")
if band < to_dbu(float(env["BAND_MIN"])):
    sys.exit(f"band of {um(band):.1f} um between the SRAMs and the tiles is too narrow")

# Keep-outs: a halo on each side of every stack, and the gaps between stacks
# kept free whole, since they are the ways into the SRAM channels
order = ["result_a", "code", "result_b"]
for left, right in zip(order, order[1:]):
    gap = extents[right][0] - extents[left][1]
    if gap < 2 * halo:
        sys.exit(f"gap of {um(gap):.1f} um between {left} and {right} is under two halos")
    odb.dbBlockage_create(block, extents[left][1], core[1], extents[right][0], stack_top)
odb.dbBlockage_create(block, extents["result_a"][0] - halo, core[1], extents["result_a"][0], stack_top)
odb.dbBlockage_create(block, extents["result_b"][1], core[1], extents["result_b"][1] + halo, stack_top)

# Rows that lie across a keep-out's full width go, so that no rail is left
# there without a strap to feed it
for row in list(block.getRows()):
    box = row.getBBox()
    for blockage in block.getBlockages():
        keepout = blockage.getBBox()
        if (keepout.xMin() <= box.xMin() and box.xMax() <= keepout.xMax()
                and box.yMin() < keepout.yMax() and keepout.yMin() < box.yMax()):
            odb.dbRow_destroy(row)
            break

# Signals may cross an SRAM on Metal5 only. Its LEF obstructs Metal1 to
# Metal3 whole but leaves half of Metal4 open, so Metal4 is blocked here,
# except over the supply pins, where the grid drops its vias.
metal4 = db_tech.findLayer("Metal4")
clearance = to_dbu(0.5)


def subtract(boxes, hole):
    result = []
    for box in boxes:
        x0, y0, x1, y1 = box
        hx0, hy0, hx1, hy1 = hole
        if hx0 >= x1 or hx1 <= x0 or hy0 >= y1 or hy1 <= y0:
            result.append(box)
            continue
        if hx0 > x0:
            result.append((x0, y0, hx0, y1))
        if hx1 < x1:
            result.append((hx1, y0, x1, y1))
        middle = (max(x0, hx0), min(x1, hx1))
        if hy0 > y0:
            result.append((middle[0], y0, middle[1], hy0))
        if hy1 < y1:
            result.append((middle[0], hy1, middle[1], y1))
    return result


blocked = 0
for upper, lower in stacks.values():
    for inst in (upper, lower):
        box = inst.getBBox()
        free = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())]
        transform = inst.getTransform()
        for mterm in inst.getMaster().getMTerms():
            if mterm.getSigType() not in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for geometry in mpin.getGeometry():
                    if geometry.getTechLayer() != metal4:
                        continue
                    corners = [odb.Point(geometry.xMin(), geometry.yMin()),
                               odb.Point(geometry.xMax(), geometry.yMax())]
                    for corner in corners:
                        transform.apply(corner)
                    xs = sorted(corner.x() for corner in corners)
                    ys = sorted(corner.y() for corner in corners)
                    free = subtract(free, (xs[0] - clearance, ys[0] - clearance,
                                           xs[1] + clearance, ys[1] + clearance))
        for x0, y0, x1, y1 in free:
            if x1 - x0 > 0 and y1 - y0 > 0:
                odb.dbObstruction_create(block, metal4, x0, y0, x1, y1)
                blocked += 1
print(f"{blocked} Metal4 routing blockages over the SRAMs")

# Pins
spec = importlib.util.spec_from_file_location("pins", f"{env['FLOW_DIR']}/{env['LEVEL']}/pins.py")
pins = importlib.util.module_from_spec(spec)
spec.loader.exec_module(pins)

signal_terms = {term.getName(): term for term in block.getBTerms()
                if term.getSigType() not in ("POWER", "GROUND")}


def bit_index(name):
    match = re.match(r"^(.*)\[(\d+)\]$", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


buses = {}
for name in sorted(signal_terms, key=bit_index):
    buses.setdefault(bit_index(name)[0], []).append(name)

plan = pins.plan(buses)
planned = [name for group in plan.values() for name in group]
missing = sorted(set(signal_terms) - set(planned))
unknown = sorted(set(planned) - set(signal_terms))
if missing or unknown or len(planned) != len(set(planned)):
    sys.exit(f"pin plan does not match the ports: missing {missing[:8]}, unknown {unknown[:8]}")

south_layer = db_tech.findLayer(env["PIN_LAYER"])
side_layer = db_tech.findLayer(env["PIN_LAYER_SIDES"])


def pin_size(layer):
    width = layer.getWidth()
    length = max(to_dbu(1.0), math.ceil(layer.getArea() * dbu * dbu / width / 10) * 10)
    return width, length


def spaced(count, low, high, pitch, widest):
    # Evenly over the span at a whole number of tracks, at most the widest
    # pitch, centred
    step = min(widest, snap_down((high - low) // max(count, 1), pitch))
    if step < 2 * pitch:
        sys.exit(f"{count} pins do not fit in {um(high - low):.1f} um")
    start = snap_down((low + high - (count - 1) * step) // 2, pitch)
    return [start + index * step for index in range(count)]


def place(name, layer, x0, y0, x1, y1):
    term = signal_terms[name]
    for old in list(term.getBPins()):
        odb.dbBPin.destroy(old)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, layer, x0, y0, x1, y1)
    pin.setPlacementStatus("FIRM")


# West and east edges, north to south, beside the spine under the tile row
width, length = pin_size(side_layer)
for edge in ("west", "east"):
    names = plan[edge]
    ys = spaced(len(names), core[1] + to_dbu(10), tile_y - to_dbu(10), y_pitch, to_dbu(5.04))
    for name, y in zip(names, reversed(ys)):
        x0 = 0 if edge == "west" else die_width - length
        place(name, side_layer, x0, y - width // 2, x0 + length, y + width // 2)

# South edge, only where no SRAM stack backs it
width, length = pin_size(south_layer)
stretches = {
    "south_west": (core[0], extents["result_a"][0]),
    "south_gap_west": (extents["result_a"][1], extents["code"][0]),
    "south_gap_east": (extents["code"][1], extents["result_b"][0]),
    "south_east": (extents["result_b"][1], core[2]),
}
for stretch, (low, high) in stretches.items():
    names = plan[stretch]
    for name, x in zip(names, spaced(len(names), low, high, x_pitch, to_dbu(9.6))):
        place(name, south_layer, x - width // 2, 0, x + width // 2, length)

# Summary
free_core = core_width * core_height - tile_area
print(f"die {um(die_width):.2f} x {um(die_height):.2f} um, core {um(core_width):.2f} x "
      f"{um(core_height):.2f} um, tile channels {um(channel):.2f} um")
print(f"top cells {cell_area / dbu / dbu:.0f} um2, SRAMs {sram_area / dbu / dbu:.0f} um2, "
      f"core outside the tiles {free_core / dbu / dbu:.0f} um2, utilization {own_area / free_core:.3f}")
print(f"{len(planned)} pins: {len(plan['west'])} west and {len(plan['east'])} east on "
      f"{side_layer.getName()}, {len(planned) - len(plan['west']) - len(plan['east'])} south on "
      f"{south_layer.getName()}")

design.writeDb(f"{build}/2_floorplan.odb")
