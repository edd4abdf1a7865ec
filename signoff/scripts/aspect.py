# Aspect ratio of a level's outline, the one floorplan target that
# check_floorplan.py leaves out. Run it with openroad -python.
import argparse
import os
import sys

from openroad import Design, Tech


def crashed(kind, value, trace):
    print(f"FAIL aspect: {kind.__name__}: {value}", flush=True)
    os._exit(1)


sys.excepthook = crashed

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("--area", choices=("core", "die"), required=True)
parser.add_argument("--ratio", type=float, required=True, help="height over width")
parser.add_argument("--tolerance", type=float, required=True, help="allowed relative departure")
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.database)
block = design.getBlock()
box = block.getCoreArea() if args.area == "core" else block.getDieArea()
dbu = block.getDbUnitsPerMicron()
width, height = box.dx() / dbu, box.dy() / dbu
ratio = height / width
detail = (f"{args.area} {width:.2f} x {height:.2f} um, height over width {ratio:.3f} "
          f"(target {args.ratio:.3f} within {args.tolerance:.0%})")
if abs(ratio / args.ratio - 1) > args.tolerance:
    print(f"FAIL aspect: {detail}")
    sys.exit(1)
print(f"PASS aspect: {detail}")
