import re
import sys

# planted fault: the rows of the top 30% of the die are dropped from a copy of
# the placed DEF, so the same cells stand on a smaller core
source, target = sys.argv[1:3]
height = None
with open(source) as input_file, open(target, "w") as output_file:
    for line in input_file:
        if line.startswith("DIEAREA"):
            height = int(re.findall(r"-?\d+", line)[3])
        if line.startswith("ROW ") and height and int(line.split()[4]) > 0.7 * height:
            continue
        output_file.write(line)
