#!/usr/bin/env python3
"""Register groups of a power run: flops, power, and how many hold their value."""

import argparse
import collections
import re
import sys


def read_activity(path):
    activity = {}
    pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(path):
        match = pattern.match(line)
        if match:
            activity[match.group(1).replace("\\", "")] = float(match.group(2))
    return activity


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("activity", help="activity/activity.tcl of the same run")
    parser.add_argument("--min-mw", type=float, default=0.3)
    parser.add_argument("--quiet", type=float, default=0.01,
                        help="a flop holds its value when Q toggles at most this share of its clock")
    args = parser.parse_args()

    activity = read_activity(args.activity)
    if not activity:
        sys.exit("register_groups: no activity read from " + args.activity)
    groups = collections.defaultdict(lambda: [0, 0.0, 0])
    flops = 0
    for line in open(args.instances):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance" or "__df" not in fields[1] and "__sdf" not in fields[1]:
            continue
        instance = fields[0]
        clock = activity.get(instance + ".CLK")
        output = activity.get(instance + ".Q")
        if clock is None or output is None:
            sys.exit("register_groups: no activity for " + instance)
        unit = instance.rsplit(".", 1)[0] if "." in instance else "top"
        group = groups[unit]
        group[0] += 1
        group[1] += float(fields[5]) * 1e3
        group[2] += clock > 0 and output / clock <= args.quiet
        flops += 1
    if flops == 0:
        sys.exit("register_groups: no flop in " + args.instances)

    print(f"{'unit':48s} {'flops':>6s} {'mW':>7s} {'holding':>8s}")
    for unit, (count, power, holding) in sorted(groups.items(), key=lambda item: -item[1][1]):
        if power >= args.min_mw:
            print(f"{unit:48s} {count:6d} {power:7.3f} {holding / count:8.0%}")
    print(f"{'all flops':48s} {flops:6d} {sum(g[1] for g in groups.values()):7.3f}")


if __name__ == "__main__":
    main()
