import re
import sys

import odb

if len(sys.argv) != 3:
    sys.exit("usage: openroad -python tests/cases/floorplan_bad_spare.py PLACED.odb BAD.odb")
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
groups = {}
for inst in block.getInsts():
    match = re.match(r"^(spare_\d+_\d+)_\w+$", inst.getName())
    if match:
        groups.setdefault(match.group(1), []).append(inst)


def distance(cells, x, y):
    box = cells[0].getBBox()
    return abs(box.xMin() - x) + abs(box.yMin() - y)


# The group nearest the core's centre is removed. Its cells are dont_touch, which odb
# keeps from being destroyed.
centre_x = (core.xMin() + core.xMax()) // 2
centre_y = (core.yMin() + core.yMax()) // 2
removed = min(groups, key=lambda name: distance(groups[name], centre_x, centre_y))
for inst in groups.pop(removed):
    inst.setDoNotTouch(False)
    odb.dbInst_destroy(inst)

# The group nearest the keep-out's north-west corner moves 50 um into the keep-out.
monitor_x = core.xMax() - round(250 * dbu)
monitor_y = core.yMin()
moved = min(groups, key=lambda name: distance(groups[name], monitor_x, monitor_y + round(250 * dbu)))
cells = groups[moved]
x0 = min(inst.getBBox().xMin() for inst in cells)
y0 = min(inst.getBBox().yMin() for inst in cells)
for inst in cells:
    box = inst.getBBox()
    inst.setLocation(monitor_x + round(50 * dbu) + box.xMin() - x0, monitor_y + round(50 * dbu) + box.yMin() - y0)

odb.write_db(db, sys.argv[2])
