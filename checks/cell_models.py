import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True)
parser.add_argument("--clock-to-output", type=float, default=0.01, help="ns")
parser.add_argument("--output", required=True)
parser.add_argument("models", nargs="+")
arguments = parser.parse_args()

# cells of the netlist
text = open(arguments.netlist).read()
used = set(re.findall(r"^\s*([A-Za-z_]\w*_ASAP7_75t_(?:R|L|SL))\s", text, re.MULTILINE))

# kit models, which exist for the regular Vt alone
primitives = {}
modules = {}
for path in arguments.models:
    source = open(path).read()
    for kind, name, body in re.findall(r"^(primitive|module)\s+(\w+)\b(.*?)^end\1\b", source, re.MULTILINE | re.DOTALL):
        block = f"{kind} {name}{body}end{kind}\n"
        if kind == "primitive":
            primitives.setdefault(name, block)
        else:
            modules.setdefault(name, block)

# in zero-delay simulation a flop behind a deeper branch of the clock tree
# would see its neighbour's new output, so edge-triggered cells get a small
# clock-to-output delay
def delayed(name, block):
    if not re.match(r"(DFF|SDF)", name):
        return block
    return re.sub(r"^(\s*)buf \((QN?),", rf"\1buf #({arguments.clock_to_output}) (\2,", block, flags=re.MULTILINE)

physical = re.compile(r"(TAPCELL|FILLER|DECAP)")
lines = ["`timescale 1ns/10ps", ""]
lines += primitives.values()
missing = []
for cell in sorted(used):
    regular = re.sub(r"_ASAP7_75t_(L|SL)$", "_ASAP7_75t_R", cell)
    if physical.match(cell):
        lines.append(f"module {cell};\nendmodule\n")
    elif regular in modules:
        lines.append(delayed(cell, modules[regular].replace(regular, cell)))
    else:
        missing.append(cell)

if missing:
    print(f"cell_models: no model for {len(missing)} cells, first {missing[0]}")
    sys.exit(1)

with open(arguments.output, "w") as output:
    output.write("\n".join(lines))
print(f"cell_models: {len(used)} cells used, models written to {arguments.output}")
