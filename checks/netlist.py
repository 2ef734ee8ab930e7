import re

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# cells of a flat netlist as (cell, instance, {pin: net}), and its assigns as (left, right)
def read(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.DOTALL)
    body = text.split(");", 1)[1] if ");" in text else ""
    cells = []
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.split(None, 1)[0] in KEYWORDS:
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                assigns.append((plain(left), plain(right)))
            continue
        match = INSTANCE.match(statement)
        if not match:
            raise ValueError(f"unreadable statement in {path}: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            if net.startswith("{"):
                bits = [plain(bit) for bit in net.strip("{}").split(",")]
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
            else:
                pins[pin] = plain(net)
        cells.append((cell, plain(name), pins))
    if not cells:
        raise ValueError(f"no cells in {path}")
    return cells, assigns
