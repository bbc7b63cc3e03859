"""Top with its channels 12 um wider and a cell in one of them"""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
shift = 12 * block.getDbUnitsPerMicron()

# Widen the die and move the east partitions out with its edge
die = block.getDieArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() + shift, die.yMax()))
for name in ("u_ch1", "u_ch3"):
    inst = block.findInst(name)
    x, y = inst.getLocation()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + shift, y)
    inst.setPlacementStatus("FIRM")
    print(f"moved {name} by 12 um", flush=True)

# Put one hold cell in the channel between u_ch2 and u_ch3
west = block.findInst("u_ch2").getBBox()
cell = next(inst for inst in block.getInsts() if inst.getName().startswith("hold"))
cell.setLocation(west.xMax() + 2 * block.getDbUnitsPerMicron(), west.yMin() + 10 * block.getDbUnitsPerMicron())
print(f"moved {cell.getName()} into the channel", flush=True)

odb.write_db(database, sys.argv[2])
