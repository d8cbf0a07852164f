import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the die area")
parser.add_argument("--top", required=True)
args = parser.parse_args()

# DIE AREA
try:
    with open(args.def_file) as file:
        text = file.read(1000000)
except OSError as error:
    print("views_gds: %s" % error)
    sys.exit(2)
units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
if units is None or area is None:
    print("views_gds: no die area in %s" % args.def_file)
    sys.exit(2)
die = [int(value) / int(units.group(1)) for value in area.groups()]

# LAYOUT
# A layout that cannot be read fails like one that does not match.
failures = []
layout = db.Layout()
try:
    layout.read(args.gds)
except RuntimeError as error:
    print("views_gds: %s cannot be read: %s" % (args.gds, str(error).splitlines()[0]))
    sys.exit(1)
tops = [cell.name for cell in layout.top_cells()]
if tops != [args.top]:
    failures.append("top cells %s, expected only %s" % (", ".join(tops) or "none", args.top))
else:
    box = layout.top_cell().dbbox()
    found = [box.left, box.bottom, box.right, box.top]
    if any(abs(value - expected) > layout.dbu / 2 for value, expected in zip(found, die)):
        failures.append("bounding box %s um, die %s um" % (found, die))
    print("views_gds: top cell %s, %d cells, bounding box %.3f %.3f %.3f %.3f um" % (
        args.top, layout.cells(), *found))

for failure in failures:
    print("views_gds: %s" % failure)
sys.exit(1 if failures else 0)
