import argparse
import os
import re
import sys

import odb

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
TRUNK_RULE = "clock_trunk"
WIDTH_FACTOR = 2.0

# The router narrows a rule's wire to the default width where it enters a cell pin (a
# taper). Such a piece counts as pin access when it is at most this long and lies within
# the reach of a pin of its own net. A patch is metal added for minimum area where a via
# stack lands on a layer without a wire, so it carries no current along the net and is
# counted apart. Every other narrow piece fails.
PIN_TAPER_LENGTH = 5.0
PIN_REACH = 1.0
CLOCK_PORT = "clk"

failures = []


def fail(message):
    failures.append(message)
    print("FAIL  " + message)


def passed(message):
    print("ok    " + message)


def abort(message):
    """Exit 2: the check could not run, as opposed to exit 1 for a failed check."""
    print("ERROR: " + message, flush=True)
    os._exit(2)


def um(value):
    return value / dbu


# Trunk nets by the names that flow/cts.tcl gives the rule to.
def is_trunk(name):
    return (name in ("core_clk", "core_clk_regs")
            or re.match(r"clknet_[0-2]_.*core_clk|core_clk_pad_", name) is not None)


# MINIMUM WIDTHS
# The statement WIDTH of each routing layer, or MINWIDTH where the layer has one. The
# spacing table's rows also begin with WIDTH, so only a bare "WIDTH value ;" counts.
def lef_min_widths(path):
    widths = {}
    layer = None
    kind = None
    width = None
    minimum = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "LAYER" and len(words) == 2 and layer is None:
                layer, kind, width, minimum = words[1], None, None, None
            elif layer is not None and words[0] == "END" and words[1:2] == [layer]:
                if kind == "ROUTING" and (minimum or width):
                    widths[layer] = minimum or width
                layer = None
            elif layer is not None and words[0] == "TYPE":
                kind = words[1]
            elif layer is not None and words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and width is None:
                width = float(words[1])
            elif layer is not None and words[0] == "MINWIDTH" and len(words) == 3:
                minimum = float(words[1])
    return widths


parser = argparse.ArgumentParser(description="Width of the clock trunk's routed wires against the trunk rule.")
parser.add_argument("database", help="routed database")
parser.add_argument("--lef", default=os.path.join(PLATFORM, "lef", "sg13g2_tech.lef"), help="technology LEF")
parser.add_argument("--worst", type=int, default=5, help="narrow segments listed")
args = parser.parse_args()
for path in (args.database, args.lef):
    if not os.path.isfile(path):
        abort("no file " + path)

min_width = lef_min_widths(args.lef)
if not min_width:
    abort("no routing layer widths in " + args.lef)
db = odb.dbDatabase.create()
odb.read_db(db, args.database)
block = db.getChip().getBlock()
tech = db.getTech()
dbu = block.getDbUnitsPerMicron()
print("clock trunk check of " + args.database)
print("minimum widths from %s: %s" % (args.lef, ", ".join("%s %.2f" % item for item in min_width.items())))

# TRUNK NETS
trunk = sorted((net for net in block.getNets() if is_trunk(net.getName())), key=lambda net: net.getName())
if not trunk:
    fail("no trunk nets (core_clk, core_clk_regs, clknet_0 to clknet_2 of core_clk)")
else:
    passed("%d trunk nets" % len(trunk))

# The pad's core-side net is the first piece of the trunk.
pad_net = None
for bterm in block.getBTerms():
    if bterm.getName() != CLOCK_PORT or bterm.getNet() is None:
        continue
    for iterm in bterm.getNet().getITerms():
        if iterm.getInst().getMaster().isPad():
            output = iterm.getInst().findITerm("p2c")
            pad_net = output.getNet() if output else None
if pad_net is None:
    fail("no core-side net on the %s pad" % CLOCK_PORT)
elif not is_trunk(pad_net.getName()):
    fail("the %s pad drives %s, which is not a trunk net" % (CLOCK_PORT, pad_net.getName()))
else:
    passed("the %s pad drives trunk net %s" % (CLOCK_PORT, pad_net.getName()))

# RULE
rule = block.findNonDefaultRule(TRUNK_RULE)
if rule is None:
    fail("no non-default rule " + TRUNK_RULE)
without_rule = [net.getName() for net in trunk
                if net.getNonDefaultRule() is None or net.getNonDefaultRule().getName() != TRUNK_RULE]
if without_rule:
    fail("%d trunk nets lack the rule %s: %s" % (len(without_rule), TRUNK_RULE, ", ".join(without_rule)))
elif trunk:
    passed("every trunk net carries the rule " + TRUNK_RULE)
others = [net.getName() for net in block.getNets() if not is_trunk(net.getName())
          and net.getNonDefaultRule() is not None and net.getNonDefaultRule().getName() == TRUNK_RULE]
if others:
    print("note  %d nets outside the trunk carry the rule, e.g. %s" % (len(others), ", ".join(others[:5])))

unrouted = [net.getName() for net in trunk if net.getWire() is None]
if unrouted:
    fail("%d trunk nets have no routed wire: %s" % (len(unrouted), ", ".join(unrouted[:10])))


# WIRE SEGMENTS
# Segments come from the path iterator, which draws each one at the width of its path's
# rule, and patches from the decoder's RECT entries, which the iterator skips. A path
# without a rule on a net that carries one is a taper, drawn by the router at pin access.
def net_segments(net):
    segments = []
    carries_rule = net.getNonDefaultRule() is not None
    paths = odb.dbWirePathItr()
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    paths.begin(net.getWire())
    while paths.getNextPath(path):
        taper = carries_rule and path.rule is None
        while paths.getNextShape(shape):
            if shape.shape.isVia():
                continue
            segments.append((shape.layer.getName(), shape.shape.getBox(), "taper" if taper else "segment"))
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    point = (0, 0)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                      odb.dbWireDecoder.VWIRE):
            layer = decoder.getLayer()
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = tuple(decoder.getPoint()[:2])
        elif opcode == odb.dbWireDecoder.RECT:
            # The binding's getRect wants references, so the four offsets are read from the
            # entry and its three operands.
            entry = decoder.getJunctionId()
            x1, y1, x2, y2 = (net.getWire().getData(entry + offset) for offset in range(4))
            box = odb.Rect(point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)
            segments.append((layer.getName(), box, "patch"))
    return segments


def pin_boxes(net):
    boxes = []
    for iterm in net.getITerms():
        box = iterm.getInst().getBBox()
        boxes.append(odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    for bterm in net.getBTerms():
        boxes.extend(pin.getBBox() for pin in bterm.getBPins())
    return boxes


def at_pin(box, boxes):
    reach = int(PIN_REACH * dbu)
    for pin in boxes:
        if (box.xMin() <= pin.xMax() + reach and box.xMax() >= pin.xMin() - reach
                and box.yMin() <= pin.yMax() + reach and box.yMax() >= pin.yMin() - reach):
            return True
    return False


judged = 0
total_length = 0.0
by_layer = {}
narrow = []
pin_tapers = []
patches = []
narrowest = None
for net in trunk:
    if net.getWire() is None:
        continue
    boxes = pin_boxes(net)
    for layer, box, kind in net_segments(net):
        if layer not in min_width:
            fail("net %s has wire on %s, which has no width in the LEF" % (net.getName(), layer))
            continue
        judged += 1
        by_layer[layer] = by_layer.get(layer, 0) + 1
        total_length += um(max(box.dx(), box.dy()))
        width = um(min(box.dx(), box.dy()))
        item = (width, net.getName(), layer, kind, um(max(box.dx(), box.dy())), um(box.xMin()), um(box.yMin()))
        if narrowest is None or item < narrowest:
            narrowest = item
        if width < WIDTH_FACTOR * min_width[layer] - 0.5 / dbu:
            if kind != "segment" and item[4] <= PIN_TAPER_LENGTH and at_pin(box, boxes):
                pin_tapers.append(item)
            elif kind == "patch":
                patches.append(item)
            else:
                narrow.append(item)

print("%d wire segments and patches judged: %s" % (judged, ", ".join("%s %d" % item for item in sorted(by_layer.items()))))
if narrowest:
    width, name, layer, kind, length, x, y = narrowest
    print("narrowest: %s %.3f um on %s of %s, %.2f um long, at %.2f, %.2f" % (kind, width, layer, name, length, x, y))
if judged == 0 and trunk:
    fail("no wire segments on the trunk nets")
if pin_tapers:
    print("note  %d tapers and patches at pins, up to %.2f um long and %.1f um in all, are pin access" % (
        len(pin_tapers), max(item[4] for item in pin_tapers), sum(item[4] for item in pin_tapers)))
if patches:
    print("note  %d minimum-area patches at via landings away from pins, up to %.2f um long" % (
        len(patches), max(item[4] for item in patches)))
if narrow:
    kinds = {}
    for item in narrow:
        kinds.setdefault(item[3], []).append(item)
    summary = ", ".join("%d %s%s, longest %.2f um" % (len(items), kind, "es" if kind == "patch" else "s",
                                                    max(item[4] for item in items))
                        for kind, items in sorted(kinds.items()))
    fail("%d of %d wires narrower than %.0fx the layer minimum (%s) on %d nets, %.1f of %.1f um" % (
        len(narrow), judged, WIDTH_FACTOR, summary, len({item[1] for item in narrow}),
        sum(item[4] for item in narrow), total_length))
    # Plain segments first, because a narrow segment away from the pins is the worse fault.
    narrow.sort(key=lambda item: (item[3] != "segment", item[0], -item[4]))
    for width, name, layer, kind, length, x, y in narrow[:args.worst]:
        print("      %s %.3f um on %s of %s, %.2f um long, at %.2f, %.2f" % (kind, width, layer, name, length, x, y))
elif judged:
    passed("every trunk wire is at least %.0fx the layer minimum" % WIDTH_FACTOR)

# Widths that the rule asks for on the layers that the trunk uses.
if rule is not None:
    short = []
    for layer in sorted(by_layer):
        layer_rule = rule.getLayerRule(tech.findLayer(layer))
        width = um(layer_rule.getWidth()) if layer_rule else um(tech.findLayer(layer).getWidth())
        if width < WIDTH_FACTOR * min_width[layer] - 0.5 / dbu:
            short.append("%s %.2f um" % (layer, width))
    if short:
        fail("rule %s is narrower than %.0fx minimum on %s" % (TRUNK_RULE, WIDTH_FACTOR, ", ".join(short)))
    elif by_layer:
        passed("rule %s is at least %.0fx minimum on %s" % (TRUNK_RULE, WIDTH_FACTOR, ", ".join(sorted(by_layer))))

# VERDICT
if failures:
    print("clock trunk check: %d failures" % len(failures))
else:
    print("clock trunk check: passed")

# Leaving through os._exit skips the interpreter's teardown, which reports leaked odb
# objects after sys.exit.
sys.stdout.flush()
os._exit(1 if failures else 0)
