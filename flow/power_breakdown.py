import argparse
import collections
import csv
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("database")
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
arguments = parser.parse_args()

database = odb.dbDatabase.create()
odb.read_db(database, arguments.database)
block = database.getChip().getBlock()

TRUNK = re.compile(r"^(core_clk|core_clk_regs|clknet_[0-2]_.*core_clk.*)$")
UNITS = [
    ("u_core.u_ch0.", "channel 0"),
    ("u_core.u_ch1.", "channel 1"),
    ("u_core.u_ch2.", "channel 2"),
    ("u_core.u_rptq.", "report queue"),
    ("u_core.u_arb.", "report arbiter"),
    ("u_core.u_ser.", "report serializer"),
    ("u_core.u_spi.", "SPI port"),
    ("u_core.u_regs.", "register file"),
    ("u_core.u_bist.", "BIST sequencer"),
    ("u_core.u_fifo.", "sample FIFO"),
    ("u_core.u_adc.", "ADC capture"),
    ("u_core.u_pos.", "position tracker"),
    ("u_core.u_clocks.", "clock generation"),
    ("u_core.u_rst_", "reset synchronizers"),
]


def fail(message):
    print(f"ERROR: {message}")
    sys.exit(1)


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def unit_of(name):
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "core, other"


def first_loads(inst):
    net = output_net(inst)
    if net is None:
        return []
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def input_driver(inst):
    for iterm in inst.getITerms():
        if iterm.isInputSignal() and iterm.getNet() is not None:
            for driver in iterm.getNet().getITerms():
                if driver.isOutputSignal():
                    return driver.getInst()
    return None


# Where a chain of delay buffers starts and ends: behind a clock gate, ahead of a clock
# mux's test input or a gate, or ahead of the register tree's root.
def delay_chain_start(inst):
    for _ in range(100):
        driver = input_driver(inst)
        if driver is None or not driver.getName().startswith("clkdelay_"):
            return driver
        inst = driver
    return None


def delay_chain_end(inst):
    seen = 0
    while seen < 100:
        loads = first_loads(inst)
        if len(loads) != 1:
            return "tree"
        load = loads[0].getInst()
        if load.getName().startswith("clkdelay_"):
            inst = load
            seen += 1
            continue
        master = load.getMaster().getName()
        if master.startswith("sg13g2_mux2") and loads[0].getMTerm().getName() == "A1":
            return "test mux"
        if "gcp" in master:
            return "gate"
        return "tree"
    return "tree"


# Registers whose clock pin hangs on a gated branch, by a walk up the clock net through
# buffers and delay cells.
def clock_is_gated(inst):
    clock = inst.findITerm("CLK")
    if clock is None or clock.getNet() is None:
        return False
    net = clock.getNet()
    for _ in range(64):
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return False
        master = driver.getMaster().getName()
        if "gcp" in master:
            # The channels' logic clock is gated by reset alone.
            return not driver.getName().endswith(".u_clock_gate.u_cell")
        if not (master.startswith("sg13g2_buf_") or master.startswith("sg13g2_dlygate")
                or master.startswith("sg13g2_inv_")):
            return False
        net = driver.findITerm("A").getNet()
        if net is None:
            return False
    return False


def group_of(inst):
    name = inst.getName()
    master = inst.getMaster()
    master_name = master.getName()
    if master.isBlock():
        return "banks", "bank"
    if master_name.startswith("sg13g2_IOPad") or master.getType() in ("PAD", "PAD_INPUT", "PAD_OUTPUT",
                                                                        "PAD_INOUT", "PAD_POWER"):
        return "pads", "pad"
    if name.startswith("hold"):
        match = re.match(r"hold_(shift|capture)_", name)
        return "hold cells", match.group(1) if match else "func or unlabelled"
    if "gcp" in master_name:
        return "clock", "clock gates"
    if name.endswith("_mux.u_cell") and name.startswith("u_core.u_clocks."):
        return "clock", "test clock muxes"
    if name.startswith("clkdelay_"):
        start = delay_chain_start(inst)
        if start is not None and "gcp" in start.getMaster().getName():
            return "clock", "delay stages behind gates"
        end = delay_chain_end(inst)
        if end == "test mux":
            return "clock", "test clock mux delay stages"
        if end == "gate":
            return "clock", "delay stages ahead of gates"
        return "clock", "register root delay stages"
    if name.startswith("clk"):
        net = output_net(inst)
        if net is not None and TRUNK.match(net.getName()):
            return "clock", "root and trunk"
        if name.startswith("clkslew_"):
            return "clock", "slow-net buffers"
        if name.startswith("clkbank_"):
            return "clock", "bank clock buffers"
        if name.startswith("clkbuf_leaf") or any(
                iterm.getMTerm().getName() == "CLK" for iterm in first_loads(inst)):
            return "clock", "leaves"
        return "clock", "inner tree"
    if master.isSequential() or master_name.startswith("sg13g2_sdf") or master_name.startswith("sg13g2_df"):
        return "registers", f"{unit_of(name)}, {'gated' if clock_is_gated(inst) else 'free'} clock"
    if master_name.startswith("sg13g2_dll") or master_name.startswith("sg13g2_dlh"):
        return "registers", f"{unit_of(name)}, latches"
    if name.startswith("reset_tree_"):
        return "buffers", "reset trees"
    if name.startswith("bist_input_"):
        return "buffers", "BIST input buffers"
    if name.startswith("slewbuf_"):
        return "buffers", "ECO slew buffers"
    if master_name.startswith("sg13g2_buf_") or master_name.startswith("sg13g2_dlygate"):
        return "buffers", "repair buffers"
    if master_name.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "other", master_name.split("_")[1]
    return "combinational", unit_of(name)


# INSTANCE POWER
with open(arguments.instances, newline="") as handle:
    reader = csv.reader(handle, delimiter="\t")
    header = next(reader, None)
    if header is None:
        fail(f"{arguments.instances} is empty")
    lowered = [column.lower() for column in header]
    try:
        name_column = next(index for index, column in enumerate(lowered) if column in ("instance", "name"))
        total_column = next(index for index, column in enumerate(lowered) if column.startswith("total"))
    except StopIteration:
        fail(f"no instance or total column in {header}")
    rows = list(reader)

# The sign-off's instance names carry no escapes ahead of their brackets.
instances = {inst.getName().replace("\\", ""): inst for inst in block.getInsts()}

groups = collections.defaultdict(float)
subgroups = collections.defaultdict(float)
counts = collections.Counter()
unknown = 0
total = 0.0
for row in rows:
    if len(row) != len(header):
        fail(f"unparsed line {row}")
    inst = instances.get(row[name_column])
    power = 1000 * float(row[total_column])
    total += power
    if inst is None:
        unknown += 1
        groups["not in database"] += power
        continue
    group, subgroup = group_of(inst)
    groups[group] += power
    subgroups[(group, subgroup)] += power
    counts[(group, subgroup)] += 1

print(f"instances {len(rows)}, total {total:.2f} mW, {unknown} not in the database")
for group in sorted(groups, key=lambda key: -groups[key]):
    print(f"{group:<16} {groups[group]:8.2f} mW {100 * groups[group] / total:5.1f}%")
    for (parent, subgroup), power in sorted(subgroups.items(), key=lambda item: -item[1]):
        if parent == group:
            print(f"    {subgroup:<44} {power:8.2f} mW {counts[(parent, subgroup)]:6d} cells")
