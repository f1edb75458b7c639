#!/usr/bin/env python3
# ============================================================================
#  merge_gate_copies.py    A netlist with its clock gate copies merged back
#                          into the gates that they copy
# ============================================================================
#
# The placement and clock-tree stages copy a register-level or regional gate
# (instance NAME_copyK) so that each copy stands among its registers, and the
# placement stage may move a register to another gate that synthesis gave the
# same enable, test enable and clock (the register file's 32 regional gates
# share one enable). The routed equivalence proves the routed netlist against
# the RTL in steps through netlists that this script writes: in each of them
# every gate of such a group and every copy is merged into one gate, the
# first of the group by name, so that the register-by-register steps of the
# proof see the other gates of a group as copies of that one.
#
# A merged gate is deleted and the net that it drove is assigned from the
# output net of the gate that it is merged into. A copy whose gate is
# missing, a gate whose output pin cannot be read, more than one module, or
# a netlist in which nothing is merged fails the run (exit 1), as the proof
# would then say less than it claims.
#
# Usage: merge_gate_copies.py NETLIST.v MERGED.v [--groups SYNTH.v]
#   --groups  the synthesized netlist, whose gates with one GATE, SCE and CLK
#             net form the groups; without it only the copies are merged

import argparse
import os
import re
import sys

# One cell instance: master, instance name (plain or escaped) and pin list.
INSTANCE = re.compile(
    r"^[ \t]*(?P<master>[A-Za-z_][\w$]*)[ \t]+(?P<name>\\\S+|[A-Za-z_][\w$]*)[ \t]*"
    r"\((?P<pins>[^;]*?)\)[ \t]*;[ \t]*\n",
    re.MULTILINE | re.DOTALL,
)
# One named pin connection: .PIN(net), with the net plain or escaped.
PIN = re.compile(r"\.(?P<pin>\w+)\s*\(\s*(?P<net>\\\S+\s|[^()\s]+)?\s*\)")
COPY = re.compile(r"^(?P<first>.*)_copy\d+$")
ENDMODULE = re.compile(r"^[ \t]*endmodule\b", re.MULTILINE)


def plain(name):
    """A name without its escape and the space that closes it."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def verilog_name(name):
    """A name written for Verilog, escaped where it is no plain identifier."""
    if re.fullmatch(r"[A-Za-z_][\w$]*", name):
        return name
    return "\\" + name + " "


def read_gates(text, master):
    """Each clock gate instance: (name, pins, start, end) in text order."""
    gates = []
    for match in INSTANCE.finditer(text):
        if not master.fullmatch(match.group("master")):
            continue
        pins = {
            m.group("pin"): plain(m.group("net") or "")
            for m in PIN.finditer(match.group("pins"))
        }
        gates.append((plain(match.group("name")), pins, match.start(), match.end()))
    return gates


def first_of_groups(path, master, pins):
    """Gate name -> the first gate by name with the same nets on the pins."""
    groups = {}
    for name, connections, _, _ in read_gates(open(path).read(), master):
        if COPY.match(name):
            sys.exit(f"merge_gate_copies: {path} holds a copy, {name}")
        key = tuple(connections.get(pin, "") for pin in pins)
        if "" in key:
            sys.exit(f"merge_gate_copies: {name} in {path} leaves one of {pins} open")
        groups.setdefault(key, []).append(name)
    first = {}
    for names in groups.values():
        for name in names:
            first[name] = min(names)
    return first


def main():
    parser = argparse.ArgumentParser(description="Merge clock gate copies into their gates.")
    parser.add_argument("netlist")
    parser.add_argument("merged")
    parser.add_argument("--groups", metavar="SYNTH.v")
    parser.add_argument("--cells", default=r"sky130_fd_sc_hd__s?dlclkp_\d+",
                        help="regular expression of the clock gate masters")
    parser.add_argument("--output-pin", default="GCLK")
    parser.add_argument("--group-pins", default="GATE,SCE,CLK")
    args = parser.parse_args()

    master = re.compile(args.cells)
    text = open(args.netlist).read()
    if len(ENDMODULE.findall(text)) != 1:
        sys.exit("merge_gate_copies: one module expected")

    gates = read_gates(text, master)
    output = {}
    for name, pins, _, _ in gates:
        if not pins.get(args.output_pin):
            sys.exit(f"merge_gate_copies: {name} has no {args.output_pin} connection")
        output[name] = pins[args.output_pin]

    group_first = {}
    if args.groups:
        group_first = first_of_groups(args.groups, master, args.group_pins.split(","))

    drop = []
    assigns = []
    kept = set()
    for name, pins, start, end in gates:
        match = COPY.match(name)
        original = match.group("first") if match else name
        target = group_first.get(original, original)
        if target not in output:
            sys.exit(f"merge_gate_copies: {name} goes into {target}, which the netlist lacks")
        if target == name:
            kept.add(name)
            continue
        drop.append((start, end))
        assigns.append(f"  assign {verilog_name(output[name])} = {verilog_name(output[target])};\n")

    if not drop:
        sys.exit("merge_gate_copies: nothing to merge")

    pieces = []
    last = 0
    for start, end in drop:
        pieces.append(text[last:start])
        last = end
    body = "".join(pieces) + text[last:]
    end = ENDMODULE.search(body).start()
    summary = f"{len(drop)} gates and copies merged into {len(kept)} gates"
    with open(args.merged, "w") as out:
        out.write(f"// generated-by: flow/merge_gate_copies.py from "
                  f"{os.path.basename(args.netlist)}: {summary}\n")
        out.write(body[:end] + "".join(assigns) + body[end:])
    print(f"merge_gate_copies: {os.path.basename(args.netlist)}: {summary}")


if __name__ == "__main__":
    main()
