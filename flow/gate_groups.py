#!/usr/bin/env python3
# ============================================================================
#  gate_groups.py    Register groups of each register-level clock gate
# ============================================================================

import math
import sys

sinks_file, plan_file = sys.argv[1], sys.argv[2]
group_sinks = int(sys.argv[3])
group_load = float(sys.argv[4])
pin_load = float(sys.argv[5])
wire_load = float(sys.argv[6])

# ----------------------------------------------------------------------------
#  Gates and their registers
# ----------------------------------------------------------------------------

gates = {}
order = []
with open(sinks_file) as text:
    for number, line in enumerate(text, 1):
        word = line.split()
        if not word:
            continue
        if word[0] == "gate" and len(word) == 2:
            name = int(word[1])
            gates[name] = []
            order.append(name)
        elif word[0] == "sink" and len(word) == 4 and order:
            gates[order[-1]].append((float(word[2]), float(word[3]), int(word[1])))
        else:
            sys.exit(f"gate_groups.py: line {number} of {sinks_file} not read: {line.strip()}")
for name in order:
    if not gates[name]:
        sys.exit(f"gate_groups.py: gate {name} drives no register")


# Steiner length over half-perimeter for a few pins
STEINER_RATIO = [1.0, 1.0, 1.0, 1.0, 1.08, 1.15, 1.22, 1.28, 1.34, 1.40, 1.45, 1.50, 1.55]


def load(items):
    xs = [item[0] for item in items]
    ys = [item[1] for item in items]
    ratio = STEINER_RATIO[min(len(items), len(STEINER_RATIO) - 1)]
    return len(items) * pin_load + (max(xs) - min(xs) + max(ys) - min(ys)) * ratio * wire_load


def fits(items):
    return len(items) <= group_sinks and load(items) <= group_load


# A group that does not fit is cut along its longer side, at the widest gap
# between its registers in the middle half, so that clusters stay whole.
def groups_of(items):
    if len(items) == 1 or fits(items):
        return [items]
    xs = [item[0] for item in items]
    ys = [item[1] for item in items]
    axis = 0 if max(xs) - min(xs) >= max(ys) - min(ys) else 1
    items = sorted(items, key=lambda item: (item[axis], item[1 - axis], item[2]))
    low = max(1, len(items) // 4)
    high = max(low + 1, len(items) - len(items) // 4)
    cut = max(range(low, high), key=lambda index: (items[index][axis] - items[index - 1][axis],
                                                   -abs(index - len(items) / 2)))
    return groups_of(items[:cut]) + groups_of(items[cut:])


# Small groups join their nearest neighbour where the two still fit.
def joined(groups):
    groups = sorted(groups, key=len)
    changed = True
    while changed:
        changed = False
        for index, group in enumerate(groups):
            if len(group) * 2 > group_sinks:
                continue
            x = sum(item[0] for item in group) / len(group)
            y = sum(item[1] for item in group) / len(group)
            best = None
            for other_index, other in enumerate(groups):
                if other_index == index or not fits(group + other):
                    continue
                distance = min(abs(item[0] - x) + abs(item[1] - y) for item in other)
                if best is None or distance < best[0]:
                    best = (distance, other_index)
            if best is not None:
                other_index = best[1]
                merged = group + groups[other_index]
                groups = [each for number, each in enumerate(groups) if number not in (index, other_index)]
                groups.append(merged)
                groups.sort(key=len)
                changed = True
                break
    return groups


# ----------------------------------------------------------------------------
#  Plan for the layout script
# ----------------------------------------------------------------------------

# The largest group stays on the gate itself; the others get copies.
total_groups = 0
largest = 0
sizes = []
with open(plan_file, "w") as text:
    text.write("set gate_groups {\n")
    for name in order:
        groups = sorted(joined(groups_of(gates[name])), key=lambda group: (-len(group), min(item[2] for item in group)))
        total_groups += len(groups)
        sizes += [len(group) for group in groups]
        text.write(f"    {{{name} {{\n")
        for group in groups:
            x = sum(item[0] for item in group) / len(group)
            y = sum(item[1] for item in group) / len(group)
            text.write(f"        {{{{{x:.2f} {y:.2f}}} {{{' '.join(str(item[2]) for item in sorted(group, key=lambda item: item[2]))}}}}}\n")
        text.write("    }}\n")
    text.write("}\n")

registers = sum(len(sinks) for sinks in gates.values())
print(f"register gates {len(order)}, {registers} registers, {total_groups} groups of 1 to {max(sizes)} "
      f"(mean {registers / total_groups:.1f}, {sizes.count(1)} single), {total_groups - len(order)} copies")
