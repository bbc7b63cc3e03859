"""Placed partition with a buffer that no name rule knows"""

import sys

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()

# Rename one repair buffer
cell = next(inst for inst in block.getInsts() if inst.getName().split("/")[-1].startswith("place"))
print(f"renamed {cell.getName()} to spare_buffer", flush=True)
cell.rename("spare_buffer")

odb.write_db(database, sys.argv[2])
