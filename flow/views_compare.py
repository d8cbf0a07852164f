import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--liberty", required=True, help="timing model of the chip")
parser.add_argument("--flat", required=True, help="worst port paths of the flat design, as written by views.tcl")
parser.add_argument("--out", required=True)
args = parser.parse_args()


# LIBERTY GROUPS
def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = {"type": "root", "name": "", "attributes": {}, "groups": []}
    stack = [root]
    pattern = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;]*);|(\w+)\s*\(([^)]*)\)\s*;)')
    position = 0
    while position < len(text):
        if text[position:].strip() == "":
            break
        match = pattern.match(text, position)
        if match is None:
            raise ValueError("cannot parse Liberty near: " + text[position:position + 60].strip())
        position = match.end()
        if match.group(1):
            group = {"type": match.group(1), "name": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(0).strip() == "}":
            stack.pop()
        elif match.group(3):
            stack[-1]["attributes"][match.group(3)] = match.group(4).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(5)] = match.group(6).strip()
    if len(stack) != 1:
        raise ValueError("unbalanced braces")
    return root


def numbers(value):
    return [float(number) for number in value.replace('"', "").replace("\\", "").split(",") if number.strip()]


def table_value(group, load):
    values = numbers(group["attributes"]["values"])
    if "index_1" not in group["attributes"]:
        return values[0]
    index = numbers(group["attributes"]["index_1"])
    if load is None:
        return values[0]
    if load <= index[0]:
        low = 0
    elif load >= index[-1]:
        low = len(index) - 2
    else:
        low = max(position for position in range(len(index) - 1) if index[position] <= load)
    fraction = (load - index[low]) / (index[low + 1] - index[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def model_arcs(library):
    arcs = {}
    cells = [group for group in library["groups"][0]["groups"] if group["type"] == "cell"]
    if len(cells) != 1:
        raise ValueError("the model holds %d cells" % len(cells))
    pins = [group for group in cells[0]["groups"] if group["type"] == "pin"]
    for bus in cells[0]["groups"]:
        if bus["type"] == "bus":
            pins += [group for group in bus["groups"] if group["type"] == "pin"]
    for pin in pins:
        for timing in pin["groups"]:
            if timing["type"] != "timing" or "related_pin" not in timing["attributes"]:
                continue
            kind = timing["attributes"].get("timing_type", "combinational")
            clock_port = timing["attributes"]["related_pin"]
            for table in timing["groups"]:
                arcs[(pin["name"], clock_port, kind, table["type"])] = table
    return arcs


# FLAT PATHS
def flat_paths(text):
    records = []
    for block in text.split("QUERY ")[1:]:
        header, _, body = block.partition("\n")
        checks = json.loads(body)["checks"]
        if checks:
            records.append((header.split(), checks[0]))
    return records


def flat_figure(direction, delay, check):
    if direction == "input":
        data = check["data_arrival_time"] - check["source_path"][0]["arrival"]
        clock_path = check["target_clock_path"]
        latency = clock_path[-1]["arrival"] - clock_path[0]["arrival"]
        if delay == "max":
            return (data - latency + check["margin"]) * 1e9, None
        return (latency - data + check["margin"]) * 1e9, None
    edge = check["source_clock_path"][0]["arrival"]
    driver = [point for point in check["source_path"] if "capacitance" in point][-1]
    return (check["data_arrival_time"] - edge) * 1e9, driver["capacitance"] * 1e12


try:
    with open(args.liberty) as file:
        arcs = model_arcs(parse_liberty(file.read()))
    with open(args.flat) as file:
        records = flat_paths(file.read())
except (OSError, ValueError, KeyError, IndexError) as error:
    print("views_compare: %s" % error)
    sys.exit(2)

# COMPARISON
rows = []
matched = set()
for (direction, port, transition, clock_port, edge, delay), check in records:
    value, load = flat_figure(direction, delay, check)
    if direction == "input":
        kind = "%s_%s" % ("setup" if delay == "max" else "hold", "rising" if edge == "rise" else "falling")
        table = "%s_constraint" % transition
        arc = "%s %s" % (kind, transition)
    else:
        kind = "rising_edge" if edge == "rise" else "falling_edge"
        table = "cell_%s" % transition
        arc = "%s to %s at %.2f pF" % (kind, transition, load)
    key = (port, clock_port, kind, table)
    model = table_value(arcs[key], load) if key in arcs else None
    matched.add(key)
    rows.append((port, clock_port, arc, check["type"], model, value))

for key in sorted(set(arcs) - matched):
    port, clock_port, kind, table = key
    if table.startswith(("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")) and port != clock_port:
        rows.append((port, clock_port, "%s %s, least load" % (kind, table), "none", table_value(arcs[key], None), None))


def shown(value):
    return "%8.3f" % value if value is not None else "%8s" % "-"


compared = [row for row in rows if row[4] is not None and row[5] is not None]
with open(args.out, "w") as file:
    file.write("model %s against the flat paths in %s (ns)\n\n" % (args.liberty, args.flat))
    file.write("%-14s %-8s %-34s %-13s %8s %8s %8s\n" % ("port", "clock", "arc", "flat check", "model", "flat", "diff"))
    for port, clock_port, arc, kind, model, value in sorted(rows, key=lambda row: (row[0], row[1], row[2])):
        difference = model - value if model is not None and value is not None else None
        file.write("%-14s %-8s %-34s %-13s %s %s %s\n" % (port, clock_port, arc, kind, shown(model), shown(value),
                                                         shown(difference)))
    # Paths under set_max_delay -ignore_clock_latency are bounded without the clock latency
    # in the flat design, which the model cannot express, so they are counted apart.
    clocked = [row for row in compared if row[3] != "path_delay"]
    file.write("\n%d arcs compared, %d of them clocked checks" % (len(compared), len(clocked)))
    if clocked:
        worst = max(clocked, key=lambda row: abs(row[4] - row[5]))
        file.write(", largest difference on a clocked check %.3f ns (%s %s)" % (worst[4] - worst[5], worst[0], worst[2]))
    file.write("\n%d flat paths without a model arc, %d model arcs without a flat path\n" % (
        sum(1 for row in rows if row[4] is None), sum(1 for row in rows if row[5] is None)))

with open(args.out) as file:
    print(file.read())
if not compared:
    print("views_compare: no arc of the model could be compared")
    sys.exit(1)
