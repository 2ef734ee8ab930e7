# planted fault: one spare flop's scan input is cut from its tie net and joined to the net between two chain flops
import re
import sys

source, target = sys.argv[1:3]
with open(source) as input_file:
    lines = input_file.readlines()

masters = {}
component = re.compile(r"^\s*- (\S+) (\S+) \+")
section = None
for line in lines:
    if line.startswith("COMPONENTS"):
        section = "components"
    elif line.startswith("END COMPONENTS"):
        break
    elif section:
        match = component.match(line)
        if match:
            masters[match.group(1)] = match.group(2)
spare = next(name for name, master in masters.items() if name.startswith("spare_") and master.startswith("SDFH"))
flops = {name for name, master in masters.items() if master.startswith("SDFH") and not name.startswith("spare_")}

# the nets as whole statements, which may run over several lines
start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
statements = []
current = []
for line in lines[start + 1:end]:
    current.append(line)
    if line.rstrip().endswith(";"):
        statements.append(current)
        current = []

spare_pin = f"( {spare} SI )"
pin = re.compile(r"\( (\S+) (\S+) \)")
tie_net = chain_net = None
for index, statement in enumerate(statements):
    text = "".join(statement)
    if spare_pin in text:
        tie_net = index
    pins = pin.findall(text)
    if chain_net is None and any(name in flops and terminal == "QN" for name, terminal in pins) \
            and any(name in flops and terminal == "SI" for name, terminal in pins):
        chain_net = index
if tie_net is None or chain_net is None:
    sys.exit("spare_on_chain: no spare flop on a tie net or no net between chain flops")

statements[tie_net] = [line.replace(spare_pin + " ", "").replace(" " + spare_pin, "") for line in statements[tie_net]]
first = statements[chain_net][0]
statements[chain_net][0] = re.sub(r"^(\s*- \S+ )", r"\g<1>" + spare_pin.replace("\\", "\\\\") + " ", first, count=1)

with open(target, "w") as output_file:
    output_file.writelines(lines[:start + 1])
    for statement in statements:
        output_file.writelines(statement)
    output_file.writelines(lines[end:])
print(f"spare_on_chain: {spare}/SI on net {statements[chain_net][0].split()[1]}")
