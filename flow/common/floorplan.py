# Floorplan and pins, on OpenDB
import importlib.util
import math
import os
import re
import sys

import odb
from openroad import Design, Tech

env = os.environ
build = env["BUILD"]
level = env["LEVEL"]

tech = Tech()
design = Design(tech)
design.readDb(f"{build}/2_1_scan.odb")
design.evalTclString(f"set_thread_count {env['THREADS']}")
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def to_dbu(microns):
    return int(round(microns * dbu))


# Core from the cell area after scan replacement
site = None
cell_area = 0
for inst in block.getInsts():
    master = inst.getMaster()
    cell_area += master.getWidth() * master.getHeight()
    if site is None and master.getSite() is not None:
        site = master.getSite()
cell_area_um2 = cell_area / dbu / dbu

utilization = float(env["CORE_UTILIZATION"])
aspect = float(env["CORE_ASPECT"])
site_width = site.getWidth()
row_height = site.getHeight()
core_width = math.sqrt(cell_area / utilization / aspect)
core_width = math.ceil(core_width / site_width) * site_width
core_height = cell_area / utilization / core_width
core_height = math.ceil(core_height / row_height) * row_height

# The margin is a whole number of tracks both ways, so that the site grid
# and the routing grid coincide
x_pitch = to_dbu(0.48)
y_pitch = to_dbu(0.42)
margin_x = math.ceil(to_dbu(float(env["CORE_MARGIN"])) / x_pitch) * x_pitch
margin_y = math.ceil(to_dbu(float(env["CORE_MARGIN"])) / y_pitch) * y_pitch
die = (0, 0, core_width + 2 * margin_x, core_height + 2 * margin_y)
core = (margin_x, margin_y, margin_x + core_width, margin_y + core_height)

um = lambda values: " ".join(f"{value / dbu:.3f}" for value in values)
design.evalTclString(
    f"initialize_floorplan -die_area {{{um(die)}}} -core_area {{{um(core)}}} -site {site.getName()}")

# Tracks on the cells' own grid (the kit's default tracks miss it)
for layer in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5"):
    design.evalTclString(
        f"make_tracks {layer} -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42")

print(f"cell area {cell_area_um2:.1f} um2, core {core_width / dbu:.2f} x {core_height / dbu:.2f} um, "
      f"utilization {cell_area / (core_width * core_height):.3f}")

# Pins
if env["PIN_SIDES"] != "south":
    sys.exit("pins are placed on the south edge only")
spec = importlib.util.spec_from_file_location("pins", f"{env['FLOW_DIR']}/{level}/pins.py")
pins = importlib.util.module_from_spec(spec)
spec.loader.exec_module(pins)

signal_terms = {}
for term in block.getBTerms():
    if term.getSigType() in ("POWER", "GROUND"):
        continue
    signal_terms[term.getName()] = term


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

layer = tech.getDB().getTech().findLayer(env["PIN_LAYER"])
pin_width = layer.getWidth()
pin_length = max(to_dbu(1.0), math.ceil(layer.getArea() * dbu * dbu / pin_width / 10) * 10)

# Tracks under a Metal4 strap (VDD and VSS alternate at half the pitch) get
# no pin, so every pin has a straight way into the core
strap_width = to_dbu(float(env["PDN_STRAP_WIDTH"]))
strap_pitch = to_dbu(float(env["PDN_STRAP_PITCH"]))
strap_offset = to_dbu(float(env["PDN_STRAP_OFFSET"]))
keep_clear = strap_width // 2 + to_dbu(1.0)


def free(x):
    period = strap_pitch // 2
    distance = (x - core[0] - strap_offset - strap_width // 2) % period
    distance = min(distance, period - distance)
    return distance > keep_clear


lowest = math.ceil((core[0] + to_dbu(2.0)) / x_pitch)
highest = math.floor((core[2] - to_dbu(2.0)) / x_pitch)
tracks = [track * x_pitch for track in range(lowest, highest + 1) if free(track * x_pitch)]


def packed(count, start, step):
    chosen = tracks[start::step][:count] if step > 0 else tracks[start::step][:count][::-1]
    if len(chosen) < count:
        sys.exit("not enough free tracks on the pin edge")
    return chosen


# Ends and the middle group sit two tracks apart, the spread group evenly
# over the tracks that remain
spacing = 2
slots = {}
slots["west"] = packed(len(plan["west"]), 0, spacing)
slots["east"] = packed(len(plan["east"]), -1, -spacing)
middle_count = len(plan["middle"])
middle_start = len(tracks) // 2 - middle_count * spacing // 2
slots["middle"] = tracks[middle_start:middle_start + middle_count * spacing:spacing]
taken = set()
for name in ("west", "east", "middle"):
    for x in slots[name]:
        taken.update(range(x - spacing * x_pitch, x + spacing * x_pitch + 1, x_pitch))
remaining = [x for x in tracks if x not in taken]
count = len(plan["spread"])
step = len(remaining) / count
slots["spread"] = [remaining[int(step * (index + 0.5))] for index in range(count)]

for group, names in plan.items():
    for name, x in zip(names, slots[group]):
        term = signal_terms[name]
        for old in list(term.getBPins()):
            odb.dbBPin.destroy(old)
        pin = odb.dbBPin_create(term)
        odb.dbBox_create(pin, layer, x - pin_width // 2, die[1], x + pin_width // 2, die[1] + pin_length)
        pin.setPlacementStatus("FIRM")
print(f"{len(planned)} pins on the {env['PIN_SIDES']} edge, {env['PIN_LAYER']}")

design.writeDb(f"{build}/2_floorplan.odb")
