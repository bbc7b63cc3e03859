"""Partition with its logic swapped to SLVT"""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Swap every combinational cell that has an SLVT twin
swapped = 0
for inst in block.getInsts():
    master = inst.getMaster()
    name = master.getName()
    if master.isSequential() or master.getType() != "CORE" or not name.endswith(("_75t_L", "_75t_R")):
        continue
    twin = database.findMaster(name.rsplit("_", 1)[0] + "_SL")
    if twin is not None and inst.swapMaster(twin):
        swapped += 1
print(f"swapped {swapped} cells to SLVT", flush=True)

odb.write_db(database, sys.argv[2])
