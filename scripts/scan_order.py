#!/usr/bin/env python3
"""Scan order by shortest path"""

import argparse
import math
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("units", help="lines of: index group x y, in um")
parser.add_argument("order", help="unit indices in scan order, one per line")
parser.add_argument("--start-x", type=float, default=0.0)
parser.add_argument("--start-y", type=float, default=0.0)
parser.add_argument("--cell", type=float, default=20.0)
parser.add_argument("--neighbours", type=int, default=8)
arguments = parser.parse_args()


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


# nearest free point by growing rings of grid cells
def nearest_path(points, start):
    grid = defaultdict(list)
    for index, (x, y) in enumerate(points):
        grid[(int(x // arguments.cell), int(y // arguments.cell))].append(index)
    free = set(range(len(points)))
    x_cells = max(key[0] for key in grid) + 1
    y_cells = max(key[1] for key in grid) + 1
    path = []
    here = start
    while free:
        cx, cy = int(here[0] // arguments.cell), int(here[1] // arguments.cell)
        best = None
        best_distance = math.inf
        ring = 0
        while True:
            for gx in range(cx - ring, cx + ring + 1):
                for gy in (cy - ring, cy + ring) if abs(gx - cx) < ring else range(cy - ring, cy + ring + 1):
                    cell = grid.get((gx, gy))
                    if not cell:
                        continue
                    for index in cell:
                        d = distance(points[index], here)
                        if d < best_distance:
                            best, best_distance = index, d
            # a point in a later ring lies at least ring cells away
            if best is not None and best_distance <= ring * arguments.cell:
                break
            ring += 1
            if ring > x_cells + y_cells + abs(cx) + abs(cy):
                break
        path.append(best)
        free.discard(best)
        cell = grid[(int(points[best][0] // arguments.cell), int(points[best][1] // arguments.cell))]
        cell.remove(best)
        here = points[best]
    return path


# candidate neighbours of each point for the 2-opt moves
def neighbour_lists(points):
    grid = defaultdict(list)
    size = arguments.cell * 2
    for index, (x, y) in enumerate(points):
        grid[(int(x // size), int(y // size))].append(index)
    lists = []
    for index, (x, y) in enumerate(points):
        gx, gy = int(x // size), int(y // size)
        near = []
        for dx in (-1, 0, 1):
            for dy in (-1, 0, 1):
                near.extend(grid.get((gx + dx, gy + dy), ()))
        near = sorted((distance(points[other], points[index]), other) for other in near if other != index)
        lists.append([other for _, other in near[: arguments.neighbours]])
    return lists


# 2-opt on an open path: reverse path[i+1..j] where that shortens it
def two_opt(points, path):
    position = [0] * len(points)
    for place, index in enumerate(path):
        position[index] = place
    lists = neighbour_lists(points)
    count = len(path)
    improved = True
    passes = 0
    while improved and passes < 50:
        improved = False
        passes += 1
        for a in range(count - 1):
            p = path[a]
            q = path[a + 1]
            pq = distance(points[p], points[q])
            for r in lists[p]:
                b = position[r]
                if b <= a + 1:
                    continue
                s = path[b + 1] if b + 1 < count else None
                old = pq + (distance(points[r], points[s]) if s is not None else 0.0)
                new = distance(points[p], points[r]) + (distance(points[q], points[s]) if s is not None else 0.0)
                if new < old - 1e-9:
                    path[a + 1 : b + 1] = path[a + 1 : b + 1][::-1]
                    for place in range(a + 1, b + 1):
                        position[path[place]] = place
                    improved = True
                    q = path[a + 1]
                    pq = distance(points[p], points[q])
    return path


# read the units
groups = defaultdict(list)
with open(arguments.units) as units:
    for line in units:
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 4:
            sys.exit(f"scan_order: cannot read line: {line.strip()}")
        index, group, x, y = int(fields[0]), int(fields[1]), float(fields[2]), float(fields[3])
        groups[group].append((index, x, y))
if not groups:
    sys.exit("scan_order: no units")

# path through each group in turn, each starting next to where the last one ended
order = []
here = (arguments.start_x, arguments.start_y)
total = 0.0
for group in sorted(groups):
    members = groups[group]
    points = [(x, y) for _, x, y in members]
    path = two_opt(points, nearest_path(points, here))
    length = sum(distance(points[a], points[b]) for a, b in zip(path, path[1:]))
    total += length + distance(here, points[path[0]])
    print(f"scan_order: group {group}, {len(points)} units, path {length:.0f} um")
    order.extend(members[place][0] for place in path)
    here = points[path[-1]]

with open(arguments.order, "w") as out:
    out.write("\n".join(str(index) for index in order) + "\n")
print(f"scan_order: {len(order)} units in order, {total:.0f} um from the start")
