#!/usr/bin/env python3
"""Bad channel layout for the floorplan checks"""

# Run as: openroad -python -exit channel_bad_floorplan.py GOOD.odb BAD.odb
# Each fault below must be reported by scripts/check_floorplan.py or by the stage check.

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
macros = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()), key=lambda inst: inst.getName())

# Turn the first macro and drop it onto its neighbour
first = macros[0]
target = macros[1].getBBox()
first.setPlacementStatus("PLACED")
first.setOrient("R90")
first.setLocation(target.xMin(), target.yMin())
first.setPlacementStatus("FIRM")
print(f"turned {first.getName()} onto {macros[1].getName()}")

# Move the last macro 24 nm west, so that an M5 track runs over its pin column
last = macros[-1]
x, y = last.getLocation()
last.setPlacementStatus("PLACED")
last.setLocation(x - 24 * block.getDbUnitsPerMicron() // 1000, y)
last.setPlacementStatus("FIRM")
print(f"moved {last.getName()} 24 nm west")

# Move the macro before it 6 nm north, off the M4 tracks
shifted = macros[-2]
x, y = shifted.getLocation()
shifted.setPlacementStatus("PLACED")
shifted.setLocation(x, y + 6 * block.getDbUnitsPerMicron() // 1000)
shifted.setPlacementStatus("FIRM")
print(f"moved {shifted.getName()} 6 nm north")

# Move core_clk to the PHY edge
clock = block.findBTerm("core_clk")
pin = clock.getBPins()[0]
box = pin.getBoxes()[0]
layer = box.getTechLayer()
width = box.xMax() - box.xMin()
height = box.yMax() - box.yMin()
odb.dbBPin.destroy(pin)
pin = odb.dbBPin.create(clock)
odb.dbBox.create(pin, layer, box.xMin(), 0, box.xMin() + width, height)
pin.setPlacementStatus("PLACED")
print("moved core_clk to the south edge")

# Break scan chain 0 after its first flop
net = block.findBTerm("scan_in[0]").getNet()
load = [iterm for iterm in net.getITerms() if iterm.getMTerm().getName() == "SI"][0]
second = [iterm for iterm in load.getInst().findITerm("QN").getNet().getITerms() if iterm.getMTerm().getName() == "SI"][0]
second.disconnect()
print(f"opened the scan input of {second.getInst().getName()}")

# Open one supply pin
for inst in block.getInsts():
    if inst.getMaster().getName().startswith("SDFH"):
        inst.findITerm("VDD").disconnect()
        print(f"opened VDD of {inst.getName()}")
        break

# Make the die taller, off the height grid, too square and too large
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMin() + 76 * block.getDbUnitsPerMicron()))
print("made the die 76 um high")

odb.write_db(database, sys.argv[2])
