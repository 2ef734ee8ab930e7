# planted fault: the die is widened to 1.6 wide for 1 high, the ratio of release 1.0, over the same core and cells
import re
import sys

source, target = sys.argv[1:3]
with open(source) as input_file, open(target, "w") as output_file:
    for line in input_file:
        if line.startswith("DIEAREA"):
            left, bottom, right, top = (int(value) for value in re.findall(r"-?\d+", line)[:4])
            right = left + round(1.6 * (top - bottom))
            line = f"DIEAREA ( {left} {bottom} ) ( {right} {top} ) ;\n"
        output_file.write(line)
