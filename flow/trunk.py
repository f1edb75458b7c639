#!/usr/bin/env python3
# ============================================================================
#  trunk.py    Buffer places of the clk_mem spine and branches
# ============================================================================

import math
import sys

geometry, plan = sys.argv[1], sys.argv[2]
longest_segment = float(sys.argv[3])
keepout = float(sys.argv[4])
head_offset = float(sys.argv[5])

# ----------------------------------------------------------------------------
#  Geometry from the placed database
# ----------------------------------------------------------------------------

macros = []
taps = {}
sinks = {}
with open(geometry) as text:
    for line in text:
        word = line.split()
        if not word:
            continue
        if word[0] == "core":
            core = [float(value) for value in word[1:5]]
        elif word[0] == "macro":
            x0, y0, x1, y1 = (float(value) for value in word[2:6])
            macros.append((x0 - keepout, y0 - keepout, x1 + keepout, y1 + keepout))
        elif word[0] == "root":
            root = (float(word[1]), float(word[2]))
        elif word[0] == "tap":
            taps[word[1]] = (float(word[2]), float(word[3]))
            sinks[word[1]] = int(word[4])


def clear(start, end):
    """True when the straight segment stays in the core and off every macro."""
    (x0, y0), (x1, y1) = start, end
    low_x, high_x = min(x0, x1), max(x0, x1)
    low_y, high_y = min(y0, y1), max(y0, y1)
    if low_x < core[0] or high_x > core[2] or low_y < core[1] or high_y > core[3]:
        return False
    for mx0, my0, mx1, my1 in macros:
        if low_x < mx1 and high_x > mx0 and low_y < my1 and high_y > my0:
            return False
    return True


def leg(start, end):
    """Corner points of an L-shaped leg that avoids the macros, or None."""
    for corner in ((end[0], start[1]), (start[0], end[1])):
        if clear(start, corner) and clear(corner, end):
            return [start, corner, end]
    return None


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def length(points):
    return sum(manhattan(a, b) for a, b in zip(points, points[1:]))


def point_at(points, distance):
    for a, b in zip(points, points[1:]):
        step = manhattan(a, b)
        if distance <= step and step > 0:
            share = distance / step
            return (a[0] + (b[0] - a[0]) * share, a[1] + (b[1] - a[1]) * share)
        distance -= step
    return points[-1]


# ----------------------------------------------------------------------------
#  Head buffers
# ----------------------------------------------------------------------------

# Every tap gets a head buffer near the root mux, so that the mux drives
# only a short net of nine buffer inputs, and each head buffer drives one
# branch to its tap. The head buffers stand a little south of the mux, where
# their branches do not crowd the north edge.
nodes = []
parents = {}
nodes.append(("trunk_root", "", root))
for region in sorted(taps):
    parents[region] = f"head_{region}"
    nodes.append((parents[region], "trunk_root", (root[0], root[1] - head_offset)))


def way_to(region):
    return leg(root, taps[region]) or [root, (taps[region][0], root[1]), taps[region]]


# ----------------------------------------------------------------------------
#  Branches
# ----------------------------------------------------------------------------

# A branch longer than one segment gets buffers at even steps along its leg.
for region, tap in sorted(taps.items(), key=lambda item: -item[1][1]):
    way = way_to(region)
    stages = max(1, math.ceil(length(way) / longest_segment))
    parent = parents[region]
    for k in range(1, stages):
        name = f"branch_{region}_{k}"
        nodes.append((name, parent, point_at(way, k * length(way) / stages)))
        parent = name
    parents[region] = parent
    print(f"branch {region:10s} {length(way):7.1f} um in {stages} segments from {parents[region]}")

# ----------------------------------------------------------------------------
#  Plan for the layout script
# ----------------------------------------------------------------------------

with open(plan, "w") as text:
    text.write("set trunk_nodes {\n")
    for name, parent, (x, y) in nodes:
        text.write(f"    {{{name} {{{parent}}} {{{x:.2f} {y:.2f}}}}}\n")
    text.write("}\n\nset tap_parents {\n")
    for region, parent in parents.items():
        text.write(f"    {region} {parent}\n")
    text.write("}\n")
