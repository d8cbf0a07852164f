import argparse
import os
import re
import subprocess
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of cells, pads, bond pads and banks")
parser.add_argument("--keepout", nargs=4, type=float, required=True, help="x1 y1 x2 y2 in um")
parser.add_argument("--work", required=True, help="folder for the intermediate layouts")
parser.add_argument("--out", required=True)
args = parser.parse_args()

platform = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
kit_klayout = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout")
os.makedirs(args.work, exist_ok=True)
merged = os.path.join(args.work, "merged.gds")
sealed = os.path.join(args.work, "sealed.gds")
metal_filled = os.path.join(args.work, "metal_filled.gds")

# LAYERS (GDS layer, datatype)
ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
NO_FILL = [(1, 23), (5, 23), (8, 23), (10, 23), (30, 23), (50, 23), (67, 23), (126, 23), (134, 23)]
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
BOND_PAD = (41, 0)
DENSITY = {"Activ": [(1, 0), (1, 22)], "GatPoly": [(5, 0), (5, 22)]}
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}


def um(value, layout):
    return int(round(value / layout.dbu))


def layer_region(layout, cell, layers):
    region = db.Region()
    for layer, datatype in layers:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            region.insert(cell.begin_shapes_rec(index))
    region.merge()
    return region


def run_kit_script(script, arguments):
    environment = dict(os.environ, PDK="ihp-sg13g2", KLAYOUT_PATH=kit_klayout)
    command = ["klayout", "-n", "sg13g2", "-zz", "-r", os.path.join(kit_klayout, "tech/scripts", script)]
    print(" ".join(command + arguments), flush=True)
    subprocess.run(command + arguments, env=environment, check=True)


# DEF WITH ITS LEF
# LEF files are passed with absolute paths, because a technology file would look for them
# beside the DEF and the vias would be lost with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(lef) for lef in args.lef]
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_blockages = False
config.produce_obstructions = False

layout = db.Layout()
layout.read(os.path.abspath(args.def_file), options)
top = layout.cell(args.top)

# Cells made from LEF abstracts are emptied and filled from the kit's layouts. Vias that
# the DEF reader made from LEF and DEF via definitions stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in args.gds:
    layout.read(gds)

# The kit's libraries hold more cells than the design uses, so only the tree below the
# top is kept.
result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(args.top)
result_top.copy_tree(top)

# The SRAM layouts carry empty placeholder cells of their bit kit.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.cell_index() != result_top.cell_index() and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(f"{errors} cells without layout")

# The monitor keep-out takes no fill on any layer. The monitor is placed there later as a
# finished layout with its own metal, so floating fill would have to be cut out again and
# could land within spacing of its shapes. The 800 um windows around the corner make up
# for its 62,500 um2 with the top-up fill below.
keepout = db.Box(*[um(value, result) for value in args.keepout])
for layer, datatype in NO_FILL:
    result_top.shapes(result.layer(layer, datatype)).insert(keepout)

result.write(merged)
die = result_top.bbox()
print(f"merged {args.def_file}: {result.cells()} cells, die {die}", flush=True)
del layout, result

# SEAL RING AND METAL FILL
# The kit's filler fills only inside the seal ring. Its Activ and GatPoly step takes
# hours on a die of this size, so that step is replaced by the tiled fill below.
run_kit_script("sealring.py", [
    "-rd", f"width={die.width() / 1000.0}", "-rd", f"height={die.height() / 1000.0}",
    "-rd", f"input={merged}", "-rd", f"output={sealed}"])
run_kit_script("filler.py", ["-rd", f"output_file={metal_filled}", "-rd", "no_activ", sealed])

# ACTIV AND GATPOLY FILL
# Device-layer fill may not lie over any cell, so it goes where no instance lies, 1.1 um
# clear of every instance (the fill's spacing to Activ, GatPoly, Cont, NWell and TRANS)
# and 2 um inside the seal ring. GatPoly tiles take bands of that area, enough to lift
# GatPoly to 16% of the die, and Activ tiles take the rest.
layout = db.Layout()
layout.read(metal_filled)
top = layout.cell(args.top)
chip_area = top.bbox().area()

seal = layer_region(layout, top, [EDGE_SEAL])
inside = seal.holes().sized(-um(2.0, layout))
instances = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if not name.startswith(("VIA_", "sealring")) and not name.endswith("_FILL_CELL"):
        instances.insert(instance.bbox())
instances.merge()
free = inside - instances.sized(um(1.1, layout)) - db.Region(keepout)

activ_tile = layout.create_cell("ddp_activ_fill")
activ_pitch = um(5.5, layout)
activ_tile.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(um(0.5, layout), um(0.5, layout), um(5.0, layout), um(5.0, layout)))
gatpoly_tile = layout.create_cell("ddp_gatpoly_fill")
gatpoly_pitch = um(5.0, layout)
gatpoly_tile.shapes(layout.layer(*GATPOLY_FILL)).insert(db.Box(um(0.4, layout), um(0.4, layout), um(4.6, layout), um(4.6, layout)))

gatpoly_area = layer_region(layout, top, DENSITY["GatPoly"]).area()
needed = max(0.0, 0.16 * chip_area - gatpoly_area)
share = min(1.0, needed / (0.7 * 0.8 * max(1, free.area())))
bands = db.Region()
if share > 0:
    period = um(100.0, layout)
    height = max(um(11.0, layout), int(period * share))
    for y in range(die.bottom, die.top, period):
        bands.insert(db.Box(die.left, y, die.right, y + height))
gatpoly_region = free & bands
activ_region = free - gatpoly_region.sized(um(1.0, layout))

origin = db.Point(0, 0)
top.fill_region(gatpoly_region, gatpoly_tile.cell_index(), db.Box(0, 0, gatpoly_pitch, gatpoly_pitch), origin)
top.fill_region(activ_region, activ_tile.cell_index(), db.Box(0, 0, activ_pitch, activ_pitch), origin)

# METAL TOP-UP
# The kit's metal fill keeps 1.5 to 2 um from other metal, which leaves routed strips,
# rows of filler cells between their rails, and Metal2 beside the vertical wires under
# 25% in several 800 um windows. The space left after the kit's fill is filled with
# polygons instead: 0.45 um from every metal shape and TRANS (0.42 um and 1 um in the
# rules), cut on a 5 um grid with 1 um lanes, so a piece is at most 4 um and open ground
# gets at most 64%. Pieces narrower than 1 um are removed by the opening, and any piece
# that still breaks the fill width or space rules, or that the opening has grown past a
# 45 degree edge (the pad ring's corner cells), is dropped. The kit's squares are kept
# 0.6 um clear, so that no piece fits into their 2 um gaps on Metal3 to Metal5, which
# would lift open ground to about 80% and the global density over its 60% limit.
threads = int(os.environ.get("NUM_CORES", "4"))
space = um(0.45, layout)
kit_space = um(0.6, layout)
half_width = um(0.5, layout)
pitch = um(5.0, layout)
lane = um(1.0, layout)
tile = 20 * pitch

lanes = db.Region()
for position in range(die.left, die.right + 1, pitch):
    lanes.insert(db.Box(position - lane // 2, die.bottom, position + lane // 2, die.top))
for position in range(die.bottom, die.top + 1, pitch):
    lanes.insert(db.Box(die.left, position - lane // 2, die.right, position + lane // 2))
keep_clear = (layer_region(layout, top, [TRANS]).sized(um(1.0, layout) + space)
              + layer_region(layout, top, [NO_METAL_FILL, BOND_PAD]))


class Total(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0

    def put(self, ix, iy, tile_box, value, dbu, clip):
        self.area += value


for name, layer in METALS.items():
    pieces = layout.layer(layer, 122)
    total = Total()
    processor = db.TilingProcessor()
    processor.threads = threads
    processor.dbu = layout.dbu
    processor.frame = die.to_dtype(layout.dbu)
    processor.tile_size(tile * layout.dbu, tile * layout.dbu)
    processor.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    processor.tile_border(2.0, 2.0)
    for variable, datatype in (("drawn", 0), ("pin", 2), ("kit_fill", 22), ("no_fill", 23), ("slit", 24)):
        processor.input(variable, top.begin_shapes_rec(layout.layer(layer, datatype)))
    processor.input("inside", inside)
    processor.input("lanes", lanes)
    processor.input("keep_clear", keep_clear)
    processor.output("pieces", layout, top.cell_index(), pieces)
    processor.output("total", total)
    processor.var("space", space)
    processor.var("kit_space", kit_space)
    processor.var("half_width", half_width)
    processor.var("width", 2 * half_width)
    processor.queue("""
        var free = (_tile & inside) - (drawn + pin).sized(space) - kit_fill.sized(kit_space) - no_fill
          - slit.sized(space) - keep_clear - lanes;
        var candidates = free.sized(-half_width).sized(half_width);
        var bad = candidates.width_check(width).polygons(1) + candidates.space_check(space).polygons(1)
          + candidates.non_rectilinear + (candidates - free);
        var kept = candidates - candidates.interacting(bad);
        _output(pieces, kept);
        _output(total, to_f(((drawn + kit_fill + kept - slit) & _tile).area));
    """)
    processor.execute(f"{name} top-up")
    top.move(pieces, layout.layer(layer, 22))
    layout.delete_layer(pieces)
    print(f"{name} density {100.0 * total.area / chip_area:.1f}%", flush=True)

for name, layers in DENSITY.items():
    area = layer_region(layout, top, layers).area()
    print(f"{name} density {100.0 * area / chip_area:.1f}%")

layout.write(args.out)
print(f"wrote {args.out}")
