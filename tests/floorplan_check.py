import os
import re
import sys

import odb

# TARGETS
# Utilization is set for the routed design. The placed design still lacks the clock tree
# and the hold cells, about 2 points, so the placed figure is held to 50% with 3 points
# either side: 3 points are 0.14 mm2, a sixth of the predicted cell area, beyond which the
# outline must be derived again.
ROUTED_UTILIZATION = 52.0
GROWTH_AFTER_PLACEMENT = 2.0
UTILIZATION_TOLERANCE = 3.0
MONITOR_SIZE = 250.0
BANK_GAP = 2.0
BANK_HALO = 5.0
SCAN_CHAINS = 4
TOP_SIGNAL_LAYER = "Metal5"
PAD_COUNT = {"west": 24, "east": 24, "north": 23, "south": 6}

# Spare groups stand one in each cell of a 12 x 12 grid over the core that has room for
# one. A group is placed as 20.6 x 11.3 um, and each legalization of the later stages may
# spread it and move its centre a little out of its cell. Reach is measured on sample
# points 10 um apart on the free rows.
SPARE_GRID = 12
SPARE_GROUPS = 106
SPARE_REACH = 150.0
SPARE_SLACK = 10.0
SPARE_SPREAD = 60.0
SAMPLE_PITCH = 10.0
SPARE_KINDS = {
    "nand2": "sg13g2_nand2_1", "nor2": "sg13g2_nor2_1", "and2": "sg13g2_and2_1", "or2": "sg13g2_or2_1",
    "inv": "sg13g2_inv_1", "mux2": "sg13g2_mux2_1", "buf": "sg13g2_buf_1",
    "flop0": "sg13g2_sdfrbp_1", "flop1": "sg13g2_sdfrbp_1",
    "tie_flop0": "sg13g2_tielo", "tie_flop1": "sg13g2_tielo", "tie_high": "sg13g2_tiehi", "tie_low": "sg13g2_tielo",
}
SPARE_NAME = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")

BANK_ORIENTATION = {
    "u_ch0.u_way0": "MX", "u_ch0.u_way1": "MX", "u_ch0.u_way2": "R0",
    "u_ch1.u_way0": "MX", "u_ch1.u_way1": "MX", "u_ch1.u_way2": "R0",
    "u_ch2.u_way0": "MX", "u_ch2.u_way1": "MX", "u_ch2.u_way2": "R0",
    "u_rptq.u_lo": "R0", "u_rptq.u_hi": "R0",
}

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("ok    " + message)


def um(value):
    return value / dbu


def corners(box):
    if isinstance(box, tuple):
        return box
    return box.xMin(), box.yMin(), box.xMax(), box.yMax()


def overlaps(a, b):
    ax1, ay1, ax2, ay2 = corners(a)
    bx1, by1, bx2, by2 = corners(b)
    return ax1 < bx2 and bx1 < ax2 and ay1 < by2 and by1 < ay2


def covers(outer, inner):
    ox1, oy1, ox2, oy2 = corners(outer)
    ix1, iy1, ix2, iy2 = corners(inner)
    return ox1 <= ix1 and oy1 <= iy1 and ox2 >= ix2 and oy2 >= iy2


def plain(name):
    return name.replace("\\", "").replace("/", ".")


if len(sys.argv) != 2:
    sys.exit("usage: openroad -python tests/floorplan_check.py DATABASE")
if not os.path.isfile(sys.argv[1]):
    sys.exit("floorplan check: no database " + sys.argv[1])
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
core = block.getCoreArea()
insts = list(block.getInsts())
print("floorplan check of " + sys.argv[1])

# UTILIZATION
cell_area = 0
macro_area = 0
for inst in insts:
    master = inst.getMaster()
    name = master.getName()
    area = master.getWidth() * master.getHeight()
    if master.isBlock():
        macro_area += area
    elif master.isCore() and not re.match(r"sg13g2_(fill|decap)_", name):
        cell_area += area
utilization = 100.0 * (cell_area + macro_area) / (core.dx() * core.dy())
routed = [net for net in block.getNets() if not net.getSigType() in ("POWER", "GROUND") and net.getWire()]
stage = "routed" if routed else "placed"
target = ROUTED_UTILIZATION if routed else ROUTED_UTILIZATION - GROWTH_AFTER_PLACEMENT
message = "utilization %.1f%% (cells %.3f mm2, banks %.3f mm2, core %.0f x %.0f um), %s target %.0f +- %.0f%%" % (
    utilization, cell_area / dbu ** 2 / 1e6, macro_area / dbu ** 2 / 1e6, um(core.dx()), um(core.dy()),
    stage, target, UTILIZATION_TOLERANCE)
if abs(utilization - target) <= UTILIZATION_TOLERANCE:
    passed(message)
else:
    fail(message)

# MONITOR KEEP-OUT
size = round(MONITOR_SIZE * dbu)
monitor = (core.xMax() - size, core.yMin(), core.xMax(), core.yMin() + size)
intruders = [inst.getName() for inst in insts if not inst.getMaster().isPad()
             and inst.getMaster().getType() != "COVER" and overlaps(inst.getBBox(), monitor)]
if intruders:
    fail("keep-out holds %d instances, e.g. %s" % (len(intruders), ", ".join(intruders[:5])))
else:
    passed("keep-out %.0f x %.0f um at the south-east core corner holds no cell or bank" % (MONITOR_SIZE, MONITOR_SIZE))

if any(not blockage.isSoft() and covers(blockage.getBBox(), monitor) for blockage in block.getBlockages()):
    passed("keep-out has a hard placement blockage")
else:
    fail("keep-out has no hard placement blockage over it")

signal_layers = ["Metal%d" % level for level in range(1, 6)]
obstructed = {obstruction.getBBox().getTechLayer().getName() for obstruction in block.getObstructions()
              if covers(obstruction.getBBox(), monitor)}
missing = [layer for layer in signal_layers if layer not in obstructed]
if missing:
    fail("keep-out lacks routing blockages on " + ", ".join(missing))
else:
    passed("keep-out has routing blockages on Metal1 to Metal5")

# SIGNAL WIRES
# Only a routed database has wires. Wires in the keep-out and above the top signal layer are
# judged then.
top_level = tech.findLayer(TOP_SIGNAL_LAYER).getRoutingLevel()
if not routed:
    print("note  signal wires not checked: the database is not routed")
else:
    in_monitor = set()
    too_high = set()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    for net in routed:
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(shape):
                layer = shape.layer
                if layer.getRoutingLevel() > top_level:
                    too_high.add(net.getName())
                if layer.getName() in signal_layers and overlaps(shape.shape.getBox(), monitor):
                    in_monitor.add(net.getName())
    for nets, what in ((in_monitor, "cross the keep-out"), (too_high, "run above " + TOP_SIGNAL_LAYER)):
        if nets:
            fail("%d signal nets %s, e.g. %s" % (len(nets), what, ", ".join(sorted(nets)[:5])))
        else:
            passed("no signal net " + what.replace("cross", "crosses").replace("run", "runs"))

# ROUTING LAYERS
level = block.getMaxRoutingLayer()
if level <= 0:
    fail("no top routing layer set in the database")
elif level != top_level:
    fail("top signal routing layer is %s, not %s" % (tech.findRoutingLayer(level).getName(), TOP_SIGNAL_LAYER))
else:
    passed("top signal routing layer is " + TOP_SIGNAL_LAYER)


# PADS
def side_of(box):
    if box.xMax() <= core.xMin():
        return "west"
    if box.xMin() >= core.xMax():
        return "east"
    if box.yMax() <= core.yMin():
        return "south"
    if box.yMin() >= core.yMax():
        return "north"
    return "inside"


def planned_side(port):
    if port.startswith("adc_"):
        return "west"
    if port.startswith("rpt_"):
        return "east"
    return "north"


pads = [inst for inst in insts if inst.getMaster().isPad() and inst.getMaster().getType() != "PAD_SPACER"]
count = {}
for inst in pads:
    side = side_of(inst.getBBox())
    count[side] = count.get(side, 0) + 1
if count == PAD_COUNT:
    passed("pads per side %s" % ", ".join("%s %d" % item for item in sorted(count.items())))
else:
    fail("pads per side %s, planned %s" % (sorted(count.items()), sorted(PAD_COUNT.items())))

wrong = []
signal_pads = 0
for bterm in block.getBTerms():
    net = bterm.getNet()
    if net is None or net.getSigType() in ("POWER", "GROUND"):
        continue
    port = plain(bterm.getName())
    pad = [iterm.getInst() for iterm in net.getITerms()
           if iterm.getInst().getMaster().isPad() and iterm.getMTerm().getName() == "pad"]
    if len(pad) != 1:
        wrong.append("%s reaches %d pads" % (port, len(pad)))
        continue
    signal_pads += 1
    side = side_of(pad[0].getBBox())
    if side != planned_side(port):
        wrong.append("%s on the %s side" % (port, side))

supply_suffix = {"w": "west", "e": "east", "n": "north", "s": "south"}
supply_pads = [inst for inst in pads if inst.getMaster().getType() == "PAD_POWER"]
for inst in supply_pads:
    match = re.search(r"_([wens])\d*$", plain(inst.getName()))
    side = side_of(inst.getBBox())
    if not match or supply_suffix[match.group(1)] != side:
        wrong.append("%s on the %s side" % (plain(inst.getName()), side))
if wrong:
    for item in wrong:
        fail("pad " + item)
else:
    passed("%d signal pads and %d supply pads on their planned sides" % (signal_pads, len(supply_pads)))

# No supply pad may come within the keep-out's size of its corner, along either side.
near = []
for inst in supply_pads:
    box = inst.getBBox()
    side = side_of(box)
    if side == "south" and um(core.xMax() - box.xMax()) < MONITOR_SIZE:
        near.append(inst.getName())
    if side == "east" and um(box.yMin() - core.yMin()) < MONITOR_SIZE:
        near.append(inst.getName())
if near:
    fail("supply pads within %.0f um of the south-east corner: %s" % (MONITOR_SIZE, ", ".join(near)))
else:
    passed("no supply pad within %.0f um of the south-east corner" % MONITOR_SIZE)

# BANKS
grid = tech.getManufacturingGrid()
banks = {}
for inst in insts:
    if not inst.getMaster().isBlock():
        continue
    name = plain(inst.getName())
    path = [path for path in BANK_ORIENTATION if name.endswith(path + ".u_macro")]
    if len(path) != 1:
        fail("bank %s is not in the plan" % name)
        continue
    banks[path[0]] = inst
for path, orient in sorted(BANK_ORIENTATION.items()):
    inst = banks.get(path)
    if inst is None:
        fail("bank %s is missing" % path)
        continue
    box = inst.getBBox()
    problems = []
    if inst.getOrient() != orient:
        problems.append("is %s, planned %s" % (inst.getOrient(), orient))
    if box.xMin() % grid or box.yMin() % grid:
        problems.append("is off the %.3f um grid" % um(grid))
    if not covers(core, box):
        problems.append("leaves the core")
    if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
        problems.append("is not fixed (%s)" % inst.getPlacementStatus())
    if problems:
        fail("bank %s %s" % (path, ", ".join(problems)))
    else:
        passed("bank %s %s at (%.2f, %.2f)" % (path, orient, um(box.xMin()), um(box.yMin())))

halo = round(BANK_HALO * dbu)
crowding = 0
for inst in insts:
    master = inst.getMaster()
    if not master.isCore():
        continue
    box = inst.getBBox()
    for bank in banks.values():
        bank_box = bank.getBBox()
        zone = (bank_box.xMin() - halo, bank_box.yMin() - halo, bank_box.xMax() + halo, bank_box.yMax() + halo)
        if overlaps(box, zone):
            crowding += 1
            break
if crowding:
    fail("%d cells inside the %.0f um halo of a bank" % (crowding, BANK_HALO))
else:
    passed("no cell inside the %.0f um halo of a bank" % BANK_HALO)

# Banks whose edges without pins face each other: R0 below, MX above.
pairs = 0
hard_blockages = [blockage.getBBox() for blockage in block.getBlockages() if not blockage.isSoft()]
for lower_path, lower in banks.items():
    for upper_path, upper in banks.items():
        low = lower.getBBox()
        high = upper.getBBox()
        x1 = max(low.xMin(), high.xMin())
        x2 = min(low.xMax(), high.xMax())
        gap = high.yMin() - low.yMax()
        if x2 <= x1 or gap < 0 or um(gap) > 20:
            continue
        pairs += 1
        what = "banks %s and %s, %.3f um apart" % (lower_path, upper_path, um(gap))
        if lower.getOrient() != "R0" or upper.getOrient() != "MX":
            fail(what + ", are not back to back (%s under %s)" % (lower.getOrient(), upper.getOrient()))
        elif um(gap) < BANK_GAP - 1e-6:
            fail(what + ", closer than %.1f um" % BANK_GAP)
        elif not any(covers(blockage, (x1, low.yMax(), x2, high.yMin())) for blockage in hard_blockages):
            fail(what + ", have no placement blockage over the gap")
        else:
            passed(what + ", gap blocked")
if pairs == 0:
    fail("no back-to-back bank rows found")

# SCAN CHAINS
# Each chain is traced from its scan_in pad through the SCD pins of the scan flops, and
# through any buffers that repair put on the path, to its scan_out pad.
def port_pad(port):
    for bterm in block.getBTerms():
        if plain(bterm.getName()) == port and bterm.getNet():
            for iterm in bterm.getNet().getITerms():
                if iterm.getInst().getMaster().isPad():
                    return iterm.getInst()
    return None


def is_buffer(master):
    return re.match(r"sg13g2_(buf|dlygate|dlyb|inv)", master.getName()) is not None


def next_stage(net, end, depth=0):
    """The scan flops or the scan-out pin reached from a net, through buffers."""
    found = []
    for iterm in net.getITerms():
        if iterm == end or (iterm.getInst() == end.getInst() and iterm.getMTerm().getName() == end.getMTerm().getName()):
            found.append(("end", iterm))
        elif iterm.getMTerm().getName() == "SCD":
            found.append(("flop", iterm.getInst()))
        elif depth < 8 and iterm.isInputSignal() and is_buffer(iterm.getInst().getMaster()):
            for output in iterm.getInst().getITerms():
                if output.isOutputSignal() and output.getNet():
                    found += next_stage(output.getNet(), end, depth + 1)
    return found


scan_flops = {inst.getName() for inst in insts if inst.getMaster().getName().startswith("sg13g2_sdf")
              and not SPARE_NAME.match(plain(inst.getName()))}
lengths = []
on_chain = set()
for chain in range(SCAN_CHAINS):
    pad_in = port_pad("scan_in[%d]" % chain)
    pad_out = port_pad("scan_out[%d]" % chain)
    if pad_in is None or pad_out is None:
        fail("scan chain %d has no scan_in or scan_out pad" % chain)
        continue
    end = pad_out.findITerm("c2p")
    net = pad_in.findITerm("p2c").getNet()
    length = 0
    while True:
        stages = next_stage(net, end) if net else []
        if len(stages) != 1:
            fail("scan chain %d breaks after %d flops (%d successors)" % (chain, length, len(stages)))
            length = None
            break
        kind, item = stages[0]
        if kind == "end":
            break
        if item.getName() in on_chain:
            fail("scan chain %d runs into %s a second time" % (chain, item.getName()))
            length = None
            break
        on_chain.add(item.getName())
        length += 1
        net = item.findITerm("Q").getNet()
    if length is not None:
        lengths.append(length)
if len(lengths) == SCAN_CHAINS:
    if max(lengths) - min(lengths) <= 1:
        passed("scan chains %s, balanced within one flop" % lengths)
    else:
        fail("scan chains %s differ by more than one flop" % lengths)
off_chain = scan_flops - on_chain
if off_chain:
    fail("%d scan flops on no chain, e.g. %s" % (len(off_chain), ", ".join(sorted(off_chain)[:5])))

# SPARE CELLS
groups = {}
for inst in insts:
    match = SPARE_NAME.match(plain(inst.getName()))
    if match:
        groups.setdefault((int(match.group(1)), int(match.group(2))), {})[match.group(3)] = inst

pitch_x = core.dx() / SPARE_GRID
pitch_y = core.dy() / SPARE_GRID
centres = []
wrong = []
for (column, row), cells in sorted(groups.items()):
    name = "spare_%d_%d" % (column, row)
    kinds = {kind: inst.getMaster().getName() for kind, inst in cells.items()}
    if kinds != SPARE_KINDS:
        wrong.append("%s holds %s" % (name, ", ".join("%s %s" % item for item in sorted(kinds.items()))))
        continue
    boxes = [inst.getBBox() for inst in cells.values()]
    x1 = min(box.xMin() for box in boxes)
    y1 = min(box.yMin() for box in boxes)
    x2 = max(box.xMax() for box in boxes)
    y2 = max(box.yMax() for box in boxes)
    x = (x1 + x2) / 2
    y = (y1 + y2) / 2
    centres.append((x, y))
    slack = SPARE_SLACK * dbu
    cell_x = core.xMin() + column * pitch_x
    cell_y = core.yMin() + row * pitch_y
    if not (cell_x - slack <= x <= cell_x + pitch_x + slack and cell_y - slack <= y <= cell_y + pitch_y + slack):
        wrong.append("%s has its centre at (%.1f, %.1f), outside its grid cell" % (name, um(x), um(y)))
    if um(max(x2 - x1, y2 - y1)) > SPARE_SPREAD:
        wrong.append("%s spreads over %.1f x %.1f um" % (name, um(x2 - x1), um(y2 - y1)))
for item in wrong:
    fail("spare group " + item)
if len(groups) == SPARE_GROUPS:
    passed("%d spare groups of %d cells on the %d x %d grid" % (len(groups), len(SPARE_KINDS), SPARE_GRID, SPARE_GRID))
else:
    fail("%d spare groups, planned %d" % (len(groups), SPARE_GROUPS))

# Sample points on the free rows: on a row and clear of every hard blockage.
hard_blockages = [corners(blockage.getBBox()) for blockage in block.getBlockages() if not blockage.isSoft()]
row_spans = {}
row_height = None
for row in block.getRows():
    box = row.getBBox()
    row_spans.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    row_height = box.dy()
pitch = round(SAMPLE_PITCH * dbu)
samples = []
for y in range(core.yMin() + pitch // 2, core.yMax(), pitch):
    spans = row_spans.get(core.yMin() + (y - core.yMin()) // row_height * row_height, [])
    for x in range(core.xMin() + pitch // 2, core.xMax(), pitch):
        if any(x1 <= x < x2 for x1, x2 in spans) and not any(
                b[0] <= x < b[2] and b[1] <= y < b[3] for b in hard_blockages):
            samples.append((x, y))
reach = SPARE_REACH * dbu
far = []
worst = 0.0
for x, y in samples:
    distance = min([((x - gx) ** 2 + (y - gy) ** 2) ** 0.5 for gx, gy in centres] or [float("inf")])
    worst = max(worst, distance)
    if distance > reach:
        far.append((x, y))
if not samples:
    fail("no sample point on the free rows")
elif far:
    fail("%d of %d points of the logic rows lie over %.0f um from a spare group, e.g. (%.1f, %.1f)" % (
        len(far), len(samples), SPARE_REACH, um(far[0][0]), um(far[0][1])))
else:
    passed("every point of the logic rows within %.0f um of a spare group (worst %.1f um over %d points)" % (
        SPARE_REACH, um(worst), len(samples)))

# Place, ties and dont_touch
problems = []
for (column, row), cells in sorted(groups.items()):
    name = "spare_%d_%d" % (column, row)
    for kind, inst in sorted(cells.items()):
        box = inst.getBBox()
        if overlaps(box, monitor):
            problems.append("%s_%s in the keep-out" % (name, kind))
        for path, bank in banks.items():
            bank_box = bank.getBBox()
            if overlaps(box, (bank_box.xMin() - halo, bank_box.yMin() - halo, bank_box.xMax() + halo, bank_box.yMax() + halo)):
                problems.append("%s_%s over bank %s or its halo" % (name, kind, path))
        flop = kind.startswith("flop")
        tie = kind.startswith("tie")
        if not flop and not inst.isDoNotTouch():
            problems.append("%s_%s is not dont_touch" % (name, kind))
        if flop and inst.isDoNotTouch():
            problems.append("%s_%s is dont_touch, which stops the tree builder" % (name, kind))
        if flop and inst.getName() in on_chain:
            problems.append("%s_%s is on a scan chain" % (name, kind))
        for iterm in inst.getITerms():
            if iterm.getMTerm().getSigType() in ("POWER", "GROUND"):
                continue
            pin = iterm.getMTerm().getName()
            net = iterm.getNet()
            if iterm.isInputSignal():
                drivers = [other.getInst().getMaster().getName() for other in (net.getITerms() if net else [])
                           if other.isOutputSignal()]
                if len(drivers) != 1 or drivers[0] not in ("sg13g2_tielo", "sg13g2_tiehi"):
                    problems.append("%s_%s/%s is not tied" % (name, kind, pin))
            elif not tie and net and any(other.isInputSignal() for other in net.getITerms()):
                problems.append("%s_%s/%s drives a load" % (name, kind, pin))
for item in problems:
    fail("spare cell " + item)
if groups and not problems:
    passed("spare cells clear of the keep-out and the bank halos, inputs tied, outputs open, "
           "flops free and on no chain, the rest dont_touch")

# VERDICT
if failures:
    print("floorplan check: %d failures" % len(failures))
else:
    print("floorplan check: passed")

# Leaving through os._exit skips the interpreter's teardown, which reports leaked odb
# objects after sys.exit.
sys.stdout.flush()
os._exit(1 if failures else 0)
