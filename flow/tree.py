#!/usr/bin/env python3
# ============================================================================
#  tree.py    Buffer plan of one clock tree below a gate
# ============================================================================

import math
import sys

sinks_file, plan_file = sys.argv[1], sys.argv[2]
leaf_weight = float(sys.argv[3])
leaf_span = float(sys.argv[4])
fanout = int(sys.argv[5])
gate_fanout = int(sys.argv[6])
macro_weight = float(sys.argv[7])
clearance = float(sys.argv[8])
mid_span = float(sys.argv[9]) if len(sys.argv) > 9 else math.inf
two_levels = len(sys.argv) > 10 and sys.argv[10] == "two-levels"

# ----------------------------------------------------------------------------
#  Sinks, gate and macros
# ----------------------------------------------------------------------------

sinks = []
port_gates = []
register_gates = 0
far_gates = []
macros = []
with open(sinks_file) as text:
    for line in text:
        word = line.split()
        if not word:
            continue
        if word[0] == "tree":
            name = word[1]
        elif word[0] == "gate":
            gate = (float(word[1]), float(word[2]))
        elif word[0] == "macro":
            macros.append(tuple(float(value) for value in word[1:5]))
        elif word[0] == "sink":
            if word[4] not in ("flop", "macro", "port_gate", "far_port_gate", "register_gate"):
                sys.exit(f"tree.py: sink {word[1]} of unknown kind {word[4]}")
            if word[4] == "far_port_gate":
                far_gates.append(int(word[1]))
                continue
            if word[4] in ("port_gate", "register_gate"):
                port_gates.append((float(word[2]), float(word[3]), 1.0, int(word[1])))
                register_gates += word[4] == "register_gate"
                continue
            weight = macro_weight if word[4] == "macro" else 1.0
            sinks.append((float(word[2]), float(word[3]), weight, int(word[1])))
if not sinks and not port_gates and not far_gates:
    sys.exit(f"tree.py: no sinks below {name}")


def box(items):
    xs = [item[0] for item in items]
    ys = [item[1] for item in items]
    return min(xs), min(ys), max(xs), max(ys)


def split(items, count):
    """Split items into count groups of equal weight."""
    if count <= 1 or len(items) <= 1:
        return [items]
    first, second = split_in_two(items, count // 2, count)
    return split(first, count // 2) + split(second, count - count // 2)


def middle(items):
    """Weighted middle of a group, moved clear of any macro near it."""
    total = sum(item[2] for item in items)
    x = sum(item[0] * item[2] for item in items) / total
    y = sum(item[1] * item[2] for item in items) / total
    for x0, y0, x1, y1 in macros:
        x0, y0, x1, y1 = x0 - clearance, y0 - clearance, x1 + clearance, y1 + clearance
        if x0 < x < x1 and y0 < y < y1:
            exits = [(x - x0, (x0, y)), (x1 - x, (x1, y)), (y - y0, (x, y0)), (y1 - y, (x, y1))]
            x, y = min(exits)[1]
    return x, y


# ----------------------------------------------------------------------------
#  Leaves
# ----------------------------------------------------------------------------

# A group is halved, in proportion to the leaves it needs, until it weighs
# no more than one leaf and fits the leaf box. Dense areas thus give leaves
# of equal weight, and a lone sink far out gets a small leaf of its own.
def leaves_of(items):
    weight = sum(item[2] for item in items)
    low_x, low_y, high_x, high_y = box(items)
    if len(items) == 1 or (weight <= leaf_weight and max(high_x - low_x, high_y - low_y) <= leaf_span):
        return [items]
    count = max(2, math.ceil(weight / leaf_weight))
    first, second = split_in_two(items, count // 2, count)
    return leaves_of(first) + leaves_of(second)


def split_in_two(items, first, count):
    low_x, low_y, high_x, high_y = box(items)
    axis = 0 if high_x - low_x >= high_y - low_y else 1
    items = sorted(items, key=lambda item: (item[axis], item[1 - axis], item[3]))
    wanted = sum(item[2] for item in items) * first / count
    running = 0.0
    cut = 0
    while cut < len(items) - 1 and running + items[cut][2] / 2 < wanted:
        running += items[cut][2]
        cut += 1
    cut = max(1, min(len(items) - 1, cut))
    return items[:cut], items[cut:]


leaves = leaves_of(sinks) if sinks else []

# ----------------------------------------------------------------------------
#  Levels above the leaves
# ----------------------------------------------------------------------------

# Each level groups at most fanout buffers of the level below. The last
# level, of gate_fanout buffers or fewer, stands beside the gate.
levels = []
buffers = []
for index, group in enumerate(leaves):
    x, y = middle(group)
    buffers.append((x, y, 1.0, index))
if leaves:
    levels.append(("leaf", [(f"{name}_leaf_{index}", buffers[index][:2], [sink[3] for sink in group])
                            for index, group in enumerate(leaves)]))
lower = [f"{name}_leaf_{index}" for index in range(len(leaves))]

# A port or register-level gate stands in for a leaf buffer. It joins the
# leaf buffers as a load of the level above, and the gate's fanout counts it
# like a leaf, so with few enough leaves and gates both hang on the gate
# itself. Its load is written as its sink number.
for x, y, _, index in port_gates:
    buffers.append((x, y, 1.0, len(lower)))
    lower.append(index)
gates_on = "the regional gate"

# A mid whose loads lie far apart drives a long star of wire and is the
# slowest stage of its tree (run S13: eight leaves over 704 um took 0.77 ns
# and left their registers 0.18 ns after every other region), so a group of
# a level below the roots is cut at its widest gap until its loads span at
# most mid_span.
def within_span(group):
    low_x, low_y, high_x, high_y = box(group)
    if len(group) <= 1 or max(high_x - low_x, high_y - low_y) <= mid_span:
        return [group]
    axis = 0 if high_x - low_x >= high_y - low_y else 1
    group = sorted(group, key=lambda item: (item[axis], item[1 - axis], item[3]))
    gaps = [group[index + 1][axis] - group[index][axis] for index in range(len(group) - 1)]
    cut = gaps.index(max(gaps)) + 1
    return within_span(group[:cut]) + within_span(group[cut:])


# A tree with more loads than two levels of fanout hold under the gate's
# roots takes a larger fanout, with a fifth to spare for the span cuts, so
# that no third level is added (the write buffer's 690 gates and leaves of
# run H6 take 11).
if two_levels:
    fanout = max(fanout, math.ceil(math.sqrt(1.2 * len(buffers) / gate_fanout)))

depth = 1
while len(buffers) > gate_fanout:
    groups = split(buffers, math.ceil(len(buffers) / fanout))
    if len(groups) > gate_fanout:
        groups = [part for group in groups for part in within_span(group)]
    last = len(groups) <= gate_fanout
    kind = "root" if last else f"mid{depth}"
    level = []
    above = []
    for index, group in enumerate(groups):
        place = gate if last else middle(group)
        level.append((f"{name}_{kind}_{index}", place, [lower[item[3]] for item in group]))
        above.append((place[0], place[1], 1.0, index))
    levels.append((kind, level))
    if depth == 1:
        gates_on = kind
    lower = [buffer for buffer, _, _ in level]
    buffers = above
    depth += 1

# A far port gate drives its SRAM pin through a buffer, one stage more than
# a port gate beside its pin. It takes a top-level buffer of its own beside
# the gate, so that its long wire carries no other load and its pin keeps
# the stage count of the registers.
if far_gates:
    far_level = [(f"{name}_far_{index}", gate, [sink]) for index, sink in enumerate(far_gates)]
    if levels and levels[-1][0] == "root":
        levels[-1] = ("root", levels[-1][1] + far_level)
    else:
        levels.append(("root", far_level))

# ----------------------------------------------------------------------------
#  Plan for the layout script
# ----------------------------------------------------------------------------

with open(plan_file, "w") as text:
    text.write("set tree_levels {\n")
    for kind, level in levels:
        text.write(f"    {{{kind} {{\n")
        for buffer, (x, y), loads in level:
            text.write(f"        {{{buffer} {{{x:.2f} {y:.2f}}} {{{' '.join(str(load) for load in loads)}}}}}\n")
        text.write("    }}\n")
    text.write("}\n")

sizes = [len(group) for group in leaves] or [0]
summary = (f"tree {name:10s} {len(sinks):5d} sinks, {len(leaves):4d} leaves of {min(sizes)} to {max(sizes)}, "
           f"levels {' '.join(f'{kind}:{len(level)}' for kind, level in levels)}, fanout {fanout}")
if port_gates:
    summary += f", {len(port_gates) - register_gates} port gates on {gates_on}"
if register_gates:
    summary += f", {register_gates} register-level gates on {gates_on}"
if far_gates:
    summary += f", {len(far_gates)} far port gates on buffers of their own"
print(summary)
