#!/usr/bin/env python3
# ============================================================================
#  gate_groups.py    Register groups of each register-level clock gate
# ============================================================================

import math
import sys

sinks_file, plan_file = sys.argv[1], sys.argv[2]
group_sinks = int(sys.argv[3])
group_span = float(sys.argv[4])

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


def box(items):
    xs = [item[0] for item in items]
    ys = [item[1] for item in items]
    return min(xs), min(ys), max(xs), max(ys)


# A group is halved along its longer side, in proportion to the groups it
# needs, until it holds at most group_sinks registers within group_span.
def groups_of(items):
    low_x, low_y, high_x, high_y = box(items)
    if len(items) == 1 or (len(items) <= group_sinks and max(high_x - low_x, high_y - low_y) <= group_span):
        return [items]
    count = max(2, math.ceil(len(items) / group_sinks))
    axis = 0 if high_x - low_x >= high_y - low_y else 1
    items = sorted(items, key=lambda item: (item[axis], item[1 - axis], item[2]))
    cut = max(1, min(len(items) - 1, round(len(items) * (count // 2) / count)))
    return groups_of(items[:cut]) + groups_of(items[cut:])


# ----------------------------------------------------------------------------
#  Plan for the layout script
# ----------------------------------------------------------------------------

# The largest group stays on the gate itself; the others get copies.
total_groups = 0
largest = 0
with open(plan_file, "w") as text:
    text.write("set gate_groups {\n")
    for name in order:
        groups = sorted(groups_of(gates[name]), key=lambda group: (-len(group), group[0][2]))
        total_groups += len(groups)
        largest = max(largest, max(len(group) for group in groups))
        text.write(f"    {{{name} {{\n")
        for group in groups:
            x = sum(item[0] for item in group) / len(group)
            y = sum(item[1] for item in group) / len(group)
            text.write(f"        {{{{{x:.2f} {y:.2f}}} {{{' '.join(str(item[2]) for item in group)}}}}}\n")
        text.write("    }}\n")
    text.write("}\n")

registers = sum(len(sinks) for sinks in gates.values())
print(f"register gates {len(order)}, {registers} registers, {total_groups} groups of at most {largest}, "
      f"{total_groups - len(order)} copies")
