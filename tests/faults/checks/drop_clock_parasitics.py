import sys

# planted fault: a copy of the SPEF without the clock tree's nets (clknet_*),
# which would make the tree look faster than it is
source, target = sys.argv[1:3]
clock_ids = set()
skipping = False
with open(source) as input_file, open(target, "w") as output_file:
    for line in input_file:
        words = line.split()
        if len(words) == 2 and words[0].startswith("*") and words[1].startswith("clknet_"):
            clock_ids.add(words[0])
        if line.startswith("*D_NET"):
            skipping = words[1] in clock_ids
        if not skipping:
            output_file.write(line)
        if line.startswith("*END"):
            skipping = False
print(f"{len(clock_ids)} clock nets left out of {target}")
