#!/usr/bin/env python3
# deliberate test bug: the chain list moves the last flop of chain 0 to the start of chain 1,
# so it disagrees with the stitched netlist in the length of both chains.
# A script rather than a patch, because the list's lines change with every layout.

import re
import sys

path = sys.argv[1]
lines = open(path).read().splitlines()
first = next(index for index, line in enumerate(lines) if line.startswith("chain 1:"))
moved = lines.pop(first - 1)
lines.insert(first, moved)
for index in (0, first - 1):
    header = re.match(r"chain (\d+): (\d+) flops(.*)", lines[index])
    step = -1 if header.group(1) == "0" else 1
    lines[index] = f"chain {header.group(1)}: {int(header.group(2)) + step} flops{header.group(3)}"
open(path, "w").write("\n".join(lines) + "\n")
print(f"move_chain_flop: moved {moved.split()[-1]} from chain 0 to chain 1")
