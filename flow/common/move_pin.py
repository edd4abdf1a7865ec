# Copy of a database with one signal pin moved to the north edge, for the
# floorplan check's own test
import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
die = block.getDieArea()

term = next(term for term in block.getBTerms() if term.getSigType() not in ("POWER", "GROUND"))
box = next(iter(next(iter(term.getBPins())).getBoxes()))
layer = box.getTechLayer()
x_min, x_max, height = box.xMin(), box.xMax(), box.yMax() - box.yMin()
for pin in list(term.getBPins()):
    odb.dbBPin.destroy(pin)
pin = odb.dbBPin_create(term)
odb.dbBox_create(pin, layer, x_min, die.yMax() - height, x_max, die.yMax())
pin.setPlacementStatus("FIRM")
print(f"moved {term.getName()} to the north edge")
design.writeDb(target)
