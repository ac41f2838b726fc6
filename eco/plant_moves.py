import os
import sys

import odb

base_path, bad_path = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, base_path)
block = db.getChip().getBlock()

# One placed cell in 25 (4%) moves one site east, which is more than the
# ECO revision allows at any level.
movable = [inst for inst in block.getInsts()
           if inst.getPlacementStatus() == "PLACED" and not inst.getMaster().isBlock()
           and not inst.getMaster().getName().startswith(("FILLER", "DECAP"))]
site = movable[0].getMaster().getSite().getWidth()
for inst in movable[::25]:
    x, y = inst.getLocation()
    inst.setLocation(x + site, y)
odb.write_db(db, bad_path)
print(f"plant_moves: {len(movable[::25])} of {len(movable)} placed cells moved one site in {bad_path}")
sys.stdout.flush()
os._exit(0)
