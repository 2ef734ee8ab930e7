import argparse
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--scope", required=True, help="instance path of the design in the simulation, with /")
parser.add_argument("--output", required=True)
parser.add_argument("saif")
arguments = parser.parse_args()

# the simulator writes the activity of the design's nets alone, while the
# timer takes it by cell pin, so each pin gets the record of its net
scope = arguments.scope.split("/")
header = []
records = {}
path = []
try:
    for line in open(arguments.saif):
        text = line.strip()
        if text.startswith("(INSTANCE "):
            path.append(text.split(None, 1)[1].replace("\\", ""))
        elif text == "(NET":
            path.append(None)
        elif text == ")":
            if path:
                path.pop()
        elif not path:
            if text.startswith("(") and not text.startswith("(SAIFILE"):
                header.append(text)
        elif path == scope + [None] and "(T0" in text:
            name, counts = text[1:].split(None, 1)
            records[name.replace("\\", "")] = counts[:-1]
except OSError as error:
    print(f"pin_activity: {error}")
    sys.exit(1)
if not records or not any(line.startswith("(DURATION") for line in header):
    print(f"pin_activity: no net activity under {arguments.scope} in {arguments.saif}")
    sys.exit(1)

cells, _ = netlist.read(arguments.netlist)


# the timer keeps brackets inside a name escaped, and looks instances up by that text
def escaped(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


lines = ["(SAIFILE"] + header
for part in scope:
    lines.append(f"(INSTANCE {escaped(part)}")
missing = 0
pins = 0
for cell, name, connections in cells:
    entries = []
    for pin, net in connections.items():
        if net in records:
            entries.append(f"({escaped(pin)} {records[net]})")
        elif not net.startswith(("1'b", "{")):
            missing += 1
    pins += len(entries)
    if entries:
        lines.append(f"(INSTANCE {escaped(name)}")
        lines.append("(NET")
        lines += entries
        lines.append(")")
        lines.append(")")
lines += [")"] * len(scope) + [")"]
with open(arguments.output, "w") as file:
    file.write("\n".join(lines) + "\n")
print(f"pin_activity: {pins} pins from {len(records)} nets, {missing} pins on nets with no record")
