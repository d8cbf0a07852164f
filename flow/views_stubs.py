import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# PINS BY MACRO
# Every pin of the LEF, supplies included, so that both netlist views can be linked
# against the same cells.
macros = {}
for lef in args.lef:
    with open(lef) as file:
        text = file.read()
    for name, body in re.findall(r"^\s*MACRO\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1[ \t]*$", text, flags=re.S | re.M):
        pins = macros.setdefault(name, {})
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)[ \t]*$(.*?)^\s*END\s+\1[ \t]*$", body, flags=re.S | re.M):
            direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
            direction = direction.group(1).lower() if direction else "inout"
            pins[pin] = {"input": "input", "output": "output"}.get(direction, "inout")



def identifier(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else "\\%s " % name


with open(args.out, "w") as file:
    for name, pins in sorted(macros.items()):
        ports = {}
        for pin, direction in pins.items():
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            port = ports.setdefault(base, {"direction": direction, "bits": []})
            if bit is not None:
                port["bits"].append(bit)
        file.write("(* blackbox *)\nmodule %s (%s);\n" % (name, ", ".join(identifier(base) for base in ports)))
        for base, port in ports.items():
            width = "[%d:%d] " % (max(port["bits"]), min(port["bits"])) if port["bits"] else ""
            file.write("  %s %s%s;\n" % (port["direction"], width, identifier(base)))
        file.write("endmodule\n\n")
print("%d cells written to %s" % (len(macros), args.out))
