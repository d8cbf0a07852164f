import collections
import re
import sys

import odb

if len(sys.argv) != 2:
    print("usage: openroad -python flow/hold_cells.py DATABASE")
    sys.exit(2)

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()


def output_net(inst):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal():
            return iterm.getNet()
    return None


def is_hold_cell(inst):
    return inst.getName().startswith("hold")


# Loads of a hold cell, through the chain of hold cells and buffers behind it.
def final_loads(inst):
    loads = []
    front = [output_net(inst)]
    seen = set()
    while front:
        net = front.pop()
        if net is None or net.getName() in seen:
            continue
        seen.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            load = iterm.getInst()
            master = load.getMaster().getName()
            if is_hold_cell(load) or master.startswith("sg13g2_buf_"):
                front.append(output_net(load))
            else:
                loads.append((load, iterm.getMTerm().getName()))
        if net.getBTerms():
            loads.append((None, "port"))
    return loads


def load_kind(load, pin):
    if load is None:
        return "port"
    master = load.getMaster()
    if master.isBlock():
        return "bank pin"
    if master.isSequential() or master.getName().startswith("sg13g2_sdf") or \
            master.getName().startswith("sg13g2_df"):
        if pin == "SCD":
            return "scan-in"
        if pin == "D":
            return "functional D"
        return f"flop {pin}"
    return "logic"


def mode_of(name):
    match = re.match(r"hold_(shift|capture)_", name)
    return match.group(1) if match else "func"


# COUNT BY MODE AND LOAD KIND
# A cell whose loads are all scan-in pins counts as scan-in, one with any functional D or
# logic load as functional.
counts = collections.Counter()
cells_by_mode = collections.Counter()
for inst in block.getInsts():
    if not is_hold_cell(inst):
        continue
    kinds = {load_kind(load, pin) for load, pin in final_loads(inst)}
    if not kinds:
        kind = "no load"
    elif kinds == {"scan-in"}:
        kind = "scan-in"
    elif kinds & {"functional D", "logic"}:
        kind = "functional"
    else:
        kind = "/".join(sorted(kinds))
    mode = mode_of(inst.getName())
    counts[(mode, kind)] += 1
    cells_by_mode[mode] += 1

print(f"hold cells in {sys.argv[1]}: {sum(cells_by_mode.values())}")
for mode in sorted(cells_by_mode):
    print(f"  {mode}: {cells_by_mode[mode]}")
    for (counted_mode, kind), count in sorted(counts.items()):
        if counted_mode == mode:
            print(f"    {kind}: {count}")
