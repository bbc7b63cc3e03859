#!/usr/bin/env python3
"""Bad channel pins for the pin plan"""

# Run as: openroad -python -exit pinplan_bad_pins.py GOOD.odb BAD.odb
# scripts/pin_plan.py must refuse the result, naming both faults.

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
step = block.getDbUnitsPerMicron()

# Pull req_valid 2 um inside the die, off the north edge
port = block.findBTerm("req_valid")
pin = port.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
x0, y0, x1, y1 = box.xMin(), box.yMin(), box.xMax(), box.yMax()
odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(port)
odb.dbBox.create(pin, layer, x0, y0 - 2 * step, x1, y1 - 2 * step)
pin.setPlacementStatus("PLACED")
print("moved req_valid 2 um south of the north edge")

# Add a port on the south edge that no budget covers
net = odb.dbNet.create(block, "spare_probe")
port = odb.dbBTerm.create(net, "spare_probe")
port.setIoType("INPUT")
pin = odb.dbBPin.create(port)
odb.dbBox.create(pin, layer, x0, 0, x1, y1 - y0)
pin.setPlacementStatus("PLACED")
print("added input spare_probe on the south edge")

odb.write_db(database, sys.argv[2])
