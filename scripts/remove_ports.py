#!/usr/bin/env python3
"""Copy a flat gate netlist from standard input, with the named ports turned into inner wires."""

import re
import sys


def main():
    ports = set(sys.argv[1:])
    if not ports:
        sys.exit("usage: remove_ports.py PORT... < netlist.v > netlist_without_ports.v")
    text = sys.stdin.read()

    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("remove_ports.py: no module header found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"remove_ports.py: no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)(output|input|inout)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(3)}{port};", text)
        if count != 1:
            sys.exit(f"remove_ports.py: port {port} declared {count} times")
    sys.stdout.write(text)


if __name__ == "__main__":
    main()
