# Narrow a floorplan copy by one site
import sys

import odb

source, target = sys.argv[1], sys.argv[2]
db = odb.read_db(odb.dbDatabase.create(), source)
block = db.getChip().getBlock()
site = block.getRows()[0].getSite().getWidth()

# Move the east edges of the die and the core in by one site
die = block.getDieArea()
core = block.getCoreArea()
block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax() - site, die.yMax()))
block.setCoreArea(odb.Rect(core.xMin(), core.yMin(), core.xMax() - site, core.yMax()))
print(f"floorplan_fault: die and core narrowed by {site / block.getDbUnitsPerMicron():.3f} um in {target}")
odb.write_db(db, target)
