# Copy of a database with one spare gate's output wired to an input of
# another spare cell, for the spare table's own test. The input leaves its
# tie, so the gate and the tie on its own inputs are then in use.
import sys

import odb
from openroad import Design, Tech

source, target, driver, load = sys.argv[1:5]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# The spare groups are dont_touch from placement on
load_inst, load_pin = load.split("/")
pin = block.findInst(load_inst).findITerm(load_pin)
for inst in (block.findInst(driver), pin.getInst()):
    inst.setDoNotTouch(False)
pin.getNet().setDoNotTouch(False)
output = next(term for term in block.findInst(driver).getITerms() if term.isOutputSignal())
pin.disconnect()
net = odb.dbNet_create(block, f"{driver}_wired")
output.connect(net)
pin.connect(net)
print(f"wired {driver}/{output.getMTerm().getName()} to {load}")
design.writeDb(target)
