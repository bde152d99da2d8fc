#!/usr/bin/env python3
# Netlist and delay file for the timed clock controller simulation

import re
import sys
from collections import Counter

netlist_in, sdf_in, cone_file, netlist_out, sdf_out = sys.argv[1:6]


# Icarus splits every SDF path at its dots, even escaped ones, so it can never find a flat
# instance such as \occ_samp.u_gate.u_cell. Both files get the same plain names instead: a
# dot becomes "__" and a bracket "_".
def plain(name):
    return name.replace("\\", "").replace(".", "__").replace("[", "_").replace("]", "_")


# rename the escaped identifiers of the netlist
with open(netlist_in) as source:
    netlist = source.read()
escaped = set(re.findall(r"\\(\S+)\s", netlist))
renamed = {name: plain(name) for name in escaped}

# stop on a new name that another name has already
taken = set(re.findall(r"(?<![\\\w$])([A-Za-z_][\w$]*)", netlist))
counts = Counter(renamed.values())
clashes = {name for name, count in counts.items() if count > 1} | (set(counts) & taken)
if clashes:
    sys.exit(f"occ_sdf: {len(clashes)} plain names clash, for example {sorted(clashes)[0]}")
netlist = re.sub(r"\\(\S+)(\s)", lambda match: renamed[match.group(1)] + match.group(2), netlist)
with open(netlist_out, "w") as target:
    target.write(netlist)
print(f"occ_sdf: {len(renamed)} escaped names of the netlist made plain")

# read the cells that reach a root select
with open(cone_file) as source:
    cone = {plain(line.strip()) for line in source if line.strip()}
if not cone:
    sys.exit(f"occ_sdf: no cells listed in {cone_file}")


def split_pin(path):
    instance, divider, pin = path.rpartition("/")
    return (plain(instance), pin) if divider else ("", path)


# Keep the cells of the cone and the wires into them. Icarus searches the whole flat top
# scope for each name, and had not finished the whole block's file after 9 minutes.
with open(sdf_in) as source:
    text = source.read()
blocks = re.split(r"\n(?= \(CELL\n)", text)
header, cells = blocks[0], blocks[1:]
if cells:
    cells[-1] = cells[-1].rstrip()
    if not cells[-1].endswith(")"):
        sys.exit(f"occ_sdf: {sdf_in} does not end its DELAYFILE")
    cells[-1] = cells[-1][:-1].rstrip()

kept = []
found = set()
wires = 0
checks = 0
conditions = 0
for cell in cells:
    instance = re.search(r"\(INSTANCE ?([^)]*)\)", cell).group(1).strip()
    if instance == "":
        lines = []
        for line in cell.split("\n"):
            wire = re.match(r"\s*\(INTERCONNECT (\S+) (\S+) ", line)
            if wire:
                load_instance, _ = split_pin(wire.group(2))
                if load_instance not in cone:
                    continue
                driver_instance, driver_pin = split_pin(wire.group(1))
                load_pin = split_pin(wire.group(2))[1]
                driver = f"{driver_instance}/{driver_pin}" if driver_instance else driver_pin
                line = line.replace(wire.group(0), f"    (INTERCONNECT {driver} {load_instance}/{load_pin} ")
                wires += 1
            lines.append(line)
        kept.append("\n".join(lines))
        continue
    name = plain(instance)
    if name not in cone:
        continue
    found.add(name)
    checks += len(re.findall(r"\((SETUP|HOLD|SETUPHOLD|RECOVERY|REMOVAL|RECREM|WIDTH|PERIOD) ", cell))
    conditions += len(re.findall(r"\(COND", cell))
    kept.append(cell.replace(f"(INSTANCE {instance})", f"(INSTANCE {name})"))

# Tie cells have no delay to annotate.
types = {plain(name): kind for kind, name in re.findall(r"^\s*(\w+)\s+(\S+)\s*\(", netlist, re.M)}
ties = {name for name in cone - found if types.get(name, "").startswith("sky130_fd_sc_hd__conb")}
missing = cone - found - ties
if missing:
    sys.exit(f"occ_sdf: {len(missing)} cells of the cone have no delays, for example {sorted(missing)[0]}")

# Give the header's operating conditions their typical value, which Icarus reads.
header = re.sub(r"(-?\d[\d.]*)::(-?[\d.]+)", r"\1:\1:\2", header)
with open(sdf_out, "w") as target:
    target.write(header + "\n" + "\n".join(kept) + "\n)\n")
print(f"occ_sdf: {len(found)} cells and {wires} wires kept of {len(cells) - 1} cells, "
      f"{len(ties)} tie cells without delays")
print(f"occ_sdf: {checks} timing checks and {conditions} conditional delays in the kept cells")
