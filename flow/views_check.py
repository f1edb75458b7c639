#!/usr/bin/env python3
# ============================================================================
#  views_check.py    Hand-off views against the block's own timing
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder", help="the timer's sessions, from flow/views_check.tcl")
parser.add_argument("--views", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--corners", nargs="+", required=True)
parser.add_argument("--model-tolerance", type=float, default=0.1,
                    help="largest slack difference in ns between the timing model and the netlist at a port")
parser.add_argument("--mean-tolerance", type=float, default=0.01,
                    help="largest difference in ns between the SDC's mean arrival and the timer's")
parser.add_argument("--delay-tolerance", type=float, default=0.0006,
                    help="largest error in ns of a port delay, which the SDC rounds to 1 ps")
arguments = parser.parse_args()

misses = []
lines = []


def say(text=""):
    lines.append(text)
    print(text)


def check(passed, text):
    say(f"{'pass' if passed else 'MISS'}  {text}")
    if not passed:
        misses.append(text)


def session(name):
    return os.path.join(arguments.folder, name)


def complaints(log, section):
    """Warnings and errors that the timer printed between the section's markers."""
    found = []
    inside = False
    with open(log) as text:
        for line in text:
            if line.startswith(f"CHECK {section} begin"):
                inside = True
            elif line.startswith(f"CHECK {section} end"):
                return found
            elif inside and re.search(r"\b(warning|error)\b", line, re.IGNORECASE):
                found.append(line.strip())
    found.append(f"no end of the {section} section (the session stopped)")
    return found


def port_delays(name):
    """Port delays of an SDC as the timer wrote it back, and every other line."""
    delays = {}
    others = []
    pattern = re.compile(r"^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\] (.*?)"
                         r"(?:-reference_pin \[get_pins \{.*?\}\] )?\[get_ports \{(.+)\}\]$")
    with open(name) as text:
        for line in text:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = pattern.match(line)
            if match:
                command, value, clock, options, port = match.groups()
                delays[(command, clock, options.strip(), port)] = float(value)
            else:
                others.append(line)
    return delays, sorted(others)


def header_means(name):
    means = {}
    with open(name) as text:
        for line in text:
            match = re.match(r"^#\s+(\w+)\s+(-?[0-9.]+) ns$", line)
            if match:
                means[match.group(1)] = float(match.group(2))
    return means


def read_ports(name):
    with open(name) as text:
        return {row["port"]: row for row in csv.DictReader(text)}


def timed(rows):
    return {port for port, row in rows.items() if row["setup_ns"] or row["hold_ns"]}


def number(value):
    return float(value) if value not in ("", None) else math.nan


# ----------------------------------------------------------------------------
#  Reading in a fresh session
# ----------------------------------------------------------------------------

say("Each view read in a fresh session of the timer with the netlist or the model")
for mode in arguments.modes:
    for corner in arguments.corners:
        sdc = f"{arguments.top}_{mode}_{corner}.sdc"
        try:
            found = complaints(session(f"flat_{mode}_{corner}.log"), "sdc")
        except OSError as error:
            found = [str(error)]
        check(not found, f"{sdc} reads cleanly with the netlist" + "".join(f"\n      {line}" for line in found[:10]))
# Around the model only the ports must match: exceptions to inner pins
# apply to the netlist alone.
for corner in arguments.corners:
    library = f"{arguments.top}_{corner}.lib"
    inner = []
    try:
        found = complaints(session(f"model_func_{corner}.log"), "liberty")
        for line in complaints(session(f"model_func_{corner}.log"), "sdc"):
            if re.search(r"\b(pin|instance|cell|net) '.*' not found|no valid objects specified", line):
                inner.append(line)
            else:
                found.append(line)
    except OSError as error:
        found = [str(error)]
    check(not found, f"{library} and the func SDC read cleanly around the model"
          + "".join(f"\n      {line}" for line in found[:10]))
    if inner:
        say(f"info  {corner}: the model lacks {len(inner)} inner objects that the func SDC names")

# ----------------------------------------------------------------------------
#  View SDC against the block's own
# ----------------------------------------------------------------------------

# The view must carry every constraint of the block unchanged, each port
# delay moved by the mean arrival of its clock: later at an input, earlier
# at an output.
say()
say("View SDC against the block's SDC, both as the timer wrote them back")
for mode in arguments.modes:
    try:
        block_delays, block_others = port_delays(session(f"block_{mode}_{arguments.corners[0]}.sdc"))
    except OSError as error:
        check(False, f"{mode}: block SDC not written back ({error})")
        continue
    for corner in arguments.corners:
        sdc = f"{arguments.top}_{mode}_{corner}.sdc"
        try:
            view_delays, view_others = port_delays(session(f"flat_{mode}_{corner}.sdc"))
            means = header_means(os.path.join(arguments.views, sdc))
        except OSError as error:
            check(False, f"{sdc}: not written back ({error})")
            continue
        missing = sorted(set(block_delays) ^ set(view_delays))
        check(not missing, f"{sdc}: the same {len(block_delays)} port delays as the block"
              + (f" ({len(missing)} differ, such as {missing[0]})" if missing else ""))
        worst = 0.0
        for key in set(block_delays) & set(view_delays):
            command, clock = key[0], key[1]
            if clock not in means:
                worst = math.inf
                continue
            shift = means[clock] if command == "set_input_delay" else -means[clock]
            worst = max(worst, abs(view_delays[key] - block_delays[key] - shift))
        check(worst <= arguments.delay_tolerance,
              f"{sdc}: every port delay is the block's moved by its clock's mean arrival "
              f"(worst error {worst:.4f} ns)")
        extra = sorted(set(view_others) ^ set(block_others))
        check(view_others == block_others,
              f"{sdc}: every other constraint as in the block ({len(view_others)} lines"
              + (f", {len(extra)} differ, such as: {extra[0][:120]}" if extra else "") + ")")

        try:
            with open(session(f"means_{mode}_{corner}.csv")) as text:
                measured = {row["clock"]: float(row["mean_ns"]) for row in csv.DictReader(text)}
        except OSError as error:
            check(False, f"{sdc}: means not measured again ({error})")
            continue
        for clock, mean in sorted(means.items()):
            again = measured.get(clock, math.nan)
            check(abs(again - mean) <= arguments.mean_tolerance,
                  f"{sdc}: {clock} mean arrival {mean:.3f} ns, {again:.3f} ns in the timer")

# ----------------------------------------------------------------------------
#  Timing model against the netlist
# ----------------------------------------------------------------------------

# A path that a set_max_delay bound ends counts from the port, not from the
# clock pin, so the model's arcs cannot carry it, and a bound to inner pins
# is lost in the model. Ports whose worst path ends under a bound on either
# side are listed, not judged.
say()
say("Timing model against the extracted netlist, func mode, worst path through each port")
figures = []
for corner in arguments.corners:
    try:
        flat = read_ports(session(f"flat_func_{corner}.csv"))
        model = read_ports(session(f"model_func_{corner}.csv"))
    except OSError as error:
        check(False, f"{corner}: port timing missing ({error})")
        continue
    alone = sorted(timed(flat) ^ timed(model))
    check(not alone, f"{corner}: the model times the same {len(timed(flat))} ports as the netlist"
          + (f" ({len(alone)} differ, such as {alone[0]})" if alone else ""))
    worst = (0.0, "")
    bounded = []
    for port in sorted(timed(flat) & timed(model)):
        for side in ("setup_ns", "hold_ns"):
            gap = number(model[port][side]) - number(flat[port][side])
            if math.isnan(number(model[port][side])) != math.isnan(number(flat[port][side])):
                gap = math.inf
            if math.isnan(gap):
                continue
            if "1" in (flat[port]["bound"], model[port]["bound"]):
                if side == "setup_ns":
                    bounded.append(f"{port} {gap:+.3f}")
            elif abs(gap) > abs(worst[0]):
                worst = (gap, f"{port} {side[:-3]}")
    check(abs(worst[0]) <= arguments.model_tolerance,
          f"{corner}: model slack within {arguments.model_tolerance} ns of the netlist's "
          f"(worst {worst[0]:+.3f} ns at {worst[1] or 'no port'})")
    if bounded:
        say(f"info  {corner}: ports under a path delay bound, model less netlist setup slack: "
            f"{', '.join(bounded)}")

    outputs = [(number(row["arrival_ns"]), port) for port, row in model.items()
               if row["direction"] == "output" and row["setup_ns"] and row["bound"] != "1"]
    inputs = [(number(row["margin_ns"]), port) for port, row in model.items()
              if row["direction"] == "input" and row["setup_ns"] and row["bound"] != "1"]
    if outputs and inputs:
        late, output = max(outputs)
        setup, port = max(inputs)
        figures.append([corner, output, late, number(flat[output]["arrival_ns"]), port, setup,
                        number(model[port]["setup_ns"]), number(flat[port]["setup_ns"])])

say()
say("Sanity figures of the timing model, func mode, in ns (the netlist's in brackets)")
for corner, output, late, late_flat, port, setup, slack, slack_flat in figures:
    say(f"{corner}: latest clock to output {late:.3f} ({late_flat:.3f}) at {output}; "
        f"largest setup {setup:.3f} at {port}, slack {slack:.3f} ({slack_flat:.3f})")

say()
say(f"{len(misses)} checks missed" if misses else "all view checks pass")
with open(os.path.join(arguments.folder, "check.txt"), "w") as text:
    text.write("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
