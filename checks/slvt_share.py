import argparse
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--limit", type=float, required=True, help="percent")
parser.add_argument("--macros", nargs="+", required=True)
arguments = parser.parse_args()

try:
    cells, _ = netlist.read(arguments.netlist)
except (OSError, ValueError) as error:
    print(f"FAIL  {error}")
    print("slvt_share: 0 passed, 1 failed")
    sys.exit(1)

# taps, fill and decap carry no logic and are left out of the count, as are the macros
counts = {"SL": 0, "L": 0, "R": 0}
physical = 0
macros = 0
unknown = []
for cell, name, pins in cells:
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    if cell in arguments.macros:
        macros += 1
    elif re.match(r"(TAPCELL|FILLER|DECAP)", cell):
        physical += 1
    elif match:
        counts[match.group(1)] += 1
    else:
        unknown.append(cell)

total = sum(counts.values())
if unknown or total == 0:
    print(f"FAIL  {len(unknown)} cells of no known Vt{', first ' + unknown[0] if unknown else ''}, {total} standard cells")
    print("slvt_share: 0 passed, 1 failed")
    sys.exit(1)

share = 100.0 * counts["SL"] / total
print(f"{physical} taps, fill and decap and {macros} macros left out")
figure = (f"SLVT {share:.1f}% of {total} cells (LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}), "
          f"limit {arguments.limit:g}%")
passed = share <= arguments.limit
print(f"{'pass' if passed else 'FAIL'}  {figure}")
print(f"slvt_share: {int(passed)} passed, {int(not passed)} failed")
sys.exit(0 if passed else 1)
