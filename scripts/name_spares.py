import re
import sys

# Gives each spare flop that a change uses the name of the RTL register that
# it holds, as the synthesis of the changed RTL names that register, in a copy
# of a netlist for the equivalence proof.
mapping_path, synthesis_path = sys.argv[1:3]
synthesis = open(synthesis_path).read()
names = {}
for line in open(mapping_path):
    if not line.strip():
        continue
    spare, register = line.split()
    found = set(re.findall(r"\\(" + re.escape(register) + r"\$_[A-Z0-9_]+_)\s", synthesis))
    if len(found) != 1:
        sys.exit(f"name_spares: {len(found)} registers named {register} in {synthesis_path}")
    names[spare] = found.pop()
netlist = sys.stdin.read()
for spare, register in names.items():
    netlist, count = re.subn(r"(?<![\w$.\\])" + re.escape(spare) + r"(?=\s)", lambda match: "\\" + register + " ", netlist)
    if count != 1:
        sys.exit(f"name_spares: {spare} stands {count} times in the netlist")
sys.stdout.write(netlist)
