import argparse
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--chains", type=int, default=16)
parser.add_argument("--plusargs", required=True, help="file for the testbench's chain lengths and polarities")
parser.add_argument("--spare-prefix", default="spare_", help="name prefix of the spare flops, which stand on no chain while unused")
arguments = parser.parse_args()

try:
    cells, assigns = netlist.read(arguments.netlist)
except (OSError, ValueError) as error:
    print(f"scan_chains: {error}")
    sys.exit(1)

outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
drivers = {}
for cell, name, pins in cells:
    for pin, net in pins.items():
        if pin in outputs:
            drivers[net] = (cell, name, pins, pin)
aliases = dict(assigns)

# walk back from each scan output to its scan input
flops = {name for cell, name, pins in cells if re.match(r"(SDF|DFF)", cell)}
on_chain = set()
plusargs = []
failures = 0
for chain in range(arguments.chains):
    net = f"scan_out[{chain}]"
    length = 0
    inverted = 0
    problem = None
    seen = set()
    while net != f"scan_in[{chain}]":
        if net in seen:
            problem = f"loop through net {net}"
            break
        seen.add(net)
        if net in aliases:
            net = aliases[net]
            continue
        if net not in drivers:
            problem = f"net {net} has no driver"
            break
        cell, name, pins, pin = drivers[net]
        if re.match(r"(BUF|HB)", cell):
            net = pins["A"]
        elif cell.startswith("INV"):
            inverted ^= 1
            net = pins["A"]
        elif cell.startswith("SDF"):
            if name in on_chain:
                problem = f"{name} is on another chain"
                break
            on_chain.add(name)
            length += 1
            inverted ^= pin == "QN"
            net = pins["SI"]
        else:
            problem = f"{cell} {name} on the chain"
            break
    if problem:
        failures += 1
        print(f"FAIL  chain {chain}: {problem}")
        continue
    print(f"chain {chain}: {length} flops, scan_out {'inverted' if inverted else 'in phase'}")
    plusargs += [f"+length_{chain}={length}", f"+invert_{chain}={inverted}"]

# a spare flop stands on no chain only while it is unused, with its data and
# scan inputs on a tie cell
def tied(net):
    while net in aliases:
        net = aliases[net]
    return net in drivers and drivers[net][0].startswith("TIE")

spares = {name for cell, name, pins in cells
          if name in flops and name.startswith(arguments.spare_prefix)
          and all(tied(pins.get(pin)) for pin in ("D", "SI", "SE"))}
missing = flops - on_chain - spares
if missing:
    failures += 1
    print(f"FAIL  {len(missing)} flops on no chain, first {sorted(missing)[0]}")

with open(arguments.plusargs, "w") as file:
    file.write("\n".join(plusargs) + "\n")
print(f"scan_chains: {len(plusargs) // 2} of {arguments.chains} chains traced, {len(on_chain)} of {len(flops) - len(spares)} flops on them, "
      f"{len(spares)} spare flops on none")
sys.exit(1 if failures else 0)
