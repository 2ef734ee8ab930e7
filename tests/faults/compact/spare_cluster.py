# planted fault: every spare group of the west half is moved into the north-west corner of the core, so the west rows lose their spares
import re
import sys

source, target = sys.argv[1:3]
with open(source) as input_file:
    lines = input_file.readlines()

# the core's corners from the rows
rows = [line.split() for line in lines if line.startswith("ROW ")]
core_left = min(int(row[3]) for row in rows)
core_right = max(int(row[3]) + int(row[7]) * int(row[11]) for row in rows)
core_top = max(int(row[4]) for row in rows)
middle = (core_left + core_right) / 2

placement = re.compile(r"^(\s*- (spare_g\d+_)\S* \S+ \+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \).*)$")
groups = {}
for line in lines:
    match = placement.match(line)
    if match:
        groups.setdefault(match.group(2), []).append((int(match.group(3)), int(match.group(4))))

# each group keeps its shape, with its first cell moved onto the corner
offsets = {}
for group, origins in groups.items():
    if sum(x for x, _ in origins) / len(origins) < middle:
        left = min(x for x, _ in origins)
        top = max(y for _, y in origins)
        offsets[group] = (core_left - left, core_top - top)

with open(target, "w") as output_file:
    for line in lines:
        match = placement.match(line)
        if match and match.group(2) in offsets:
            dx, dy = offsets[match.group(2)]
            line = f"{match.group(1)}{int(match.group(3)) + dx} {int(match.group(4)) + dy}{match.group(5)}\n"
        output_file.write(line)
print(f"spare_cluster: {len(offsets)} of {len(groups)} groups moved")
