"""Copy of a netlist without the physical cells (fillers, decaps, taps), for simulation."""
import re
import sys

PHYSICAL = re.compile(r"^\s*(DECAP|FILLER|TAPCELL)\w*\s")

source, target = sys.argv[1:3]
dropped = 0
with open(source) as infile, open(target, "w") as out:
    skipping = False
    for line in infile:
        if not skipping and PHYSICAL.match(line):
            skipping = True
            dropped += 1
        if skipping:
            if line.rstrip().endswith(";"):
                skipping = False
            continue
        out.write(line)
if skipping:
    sys.exit(f"{source}: cut short inside a physical cell")
print(f"{target}: {dropped} physical cells left out")
