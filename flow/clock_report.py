#!/usr/bin/env python3
# ============================================================================
#  clock_report.py    Clock insertion and skew by region
# ============================================================================

import argparse
import csv
import hashlib
import math
import os
import re
import subprocess
import sys
import textwrap

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--insertion", type=float, default=4.0)
parser.add_argument("--skew", type=float, default=0.6)
parser.add_argument("--rck-skew", type=float, default=0.5)
parser.add_argument("--gated", type=float, default=0.90)
parser.add_argument("--tap-plan", default=os.path.join(os.environ.get("BUILD", "build"), "cts", "taps.tcl"))
parser.add_argument("--tap-distance", type=float, default=30.0)
parser.add_argument("--port-gates", type=int, default=24, help="SRAM port gates, one for each SRAM clock pin")
parser.add_argument("--clock-slew", type=float, default=1.0,
                    help="the SDC's slew limit (set_max_transition), which binds clock paths too")
parser.add_argument("--neighbor-clock", type=float, default=3.8,
                    help="where the top delivers the neighbor's clock, in ns after its root")
parser.add_argument("--database", default="", help="the database measured, named in the table")
parser.add_argument("--run", default="", help="the run that built the database, named in the table")
parser.add_argument("--table", help="reStructuredText table to write (default FOLDER/clock_table.rst)")
parser.add_argument("--target", default="make clock_table", help="the command named in the table as its generator")
arguments = parser.parse_args()

corners = ["slow", "fast"]
corner_names = {corner: re.sub(r"^.*__|\.lib$", "", os.environ.get(variable, corner))
                for corner, variable in (("slow", "LIB_SLOW"), ("fast", "LIB_FAST"))}
clk_mem_regions = ["ports", "cache", "bank0", "bank1", "wbuf", "ramseq", "flashseq", "free"]
port_regions = ["ports", "free", "ramseq", "flashseq"]
other_regions = ["rck_ram", "rck_flash", "pclk"]
scan_roots = ["mem", "pclk", "rck_ram", "rck_flash"]
misses = []
lines = []


def say(text=""):
    lines.append(text)
    print(text)


def check(passed, text):
    say(f"{'pass' if passed else 'MISS'}  {text}")
    if not passed:
        misses.append(text)


def read_rows(name):
    with open(os.path.join(arguments.folder, name)) as text:
        return list(csv.DictReader(text))


# ----------------------------------------------------------------------------
#  Arrivals
# ----------------------------------------------------------------------------

arrivals = {}
trees = {}
shift_arrivals = {}
taps = {}
roots = {}
shift_roots = {}
means = {}
parasitics = {}
for corner in corners:
    try:
        arrivals[corner] = read_rows(f"arrivals_{corner}.csv")
        taps[corner] = {row["region"]: row for row in read_rows(f"taps_{corner}.csv")}
        roots[corner] = {row["root"]: row for row in read_rows(f"roots_{corner}.csv")}
        trees[corner] = {row["pin"]: row for row in read_rows(f"tree_{corner}.csv")}
        shift_arrivals[corner] = read_rows(f"arrivals_shift_{corner}.csv")
        shift_roots[corner] = {row["root"]: row for row in read_rows(f"roots_shift_{corner}.csv")}
        means[corner] = {row["clock"]: float(row["mean_ns"])
                         for name in (f"means_{corner}.csv", f"means_shift_{corner}.csv")
                         for row in read_rows(name)}
        with open(os.path.join(arguments.folder, f"parasitics_{corner}.txt")) as text:
            parasitics[corner] = text.read().strip()
        say(f"{corner:5s} parasitics {parasitics[corner]}")
    except (OSError, KeyError, ValueError) as error:
        check(False, f"{corner} corner has no measurement ({error})")
        continue
    # A pin below an unknown gate or root mux counts as outside every region.
    for row in arrivals[corner]:
        if row["region"] not in clk_mem_regions + other_regions:
            row["region"] = "none"
    for row in shift_arrivals[corner]:
        if row["root"] not in scan_roots:
            row["root"] = "none"

if misses:
    sys.exit(1)


def late_value(value):
    return float(value) if value not in ("", None) else math.nan


def spread(rows, tap):
    """Flops, macros, tap, earliest, mean and latest late arrival, and untimed pins."""
    rows = [row for row in rows if row["kind"] != "gate"]
    late = [float(row["late_ns"]) for row in rows if row["late_ns"]]
    early = [float(row["early_ns"]) for row in rows if row["early_ns"]]
    flops = sum(1 for row in rows if row["kind"] == "flop")
    macros = sum(1 for row in rows if row["kind"] == "macro")
    if late:
        low, high, mean = min(late), max(late), sum(late) / len(late)
    else:
        low = high = mean = math.nan
    return {"flops": flops, "macros": macros, "tap": tap, "low": low, "mean": mean, "high": high,
            "early_low": min(early) if early else math.nan, "untimed": len(rows) - len(late), "count": len(rows)}


# ----------------------------------------------------------------------------
#  Skew with on-chip variation
# ----------------------------------------------------------------------------

# The arrivals are read with the SDC's derates in force (5% late and early on
# every cell and net, as sign-off times), so the late arrival already carries
# the late variation and the early arrival the early one. The skew of a pair
# of clock pins is the late arrival at one less the early arrival at the
# other less the variation on the path that they share, which is the late
# less the early arrival at their last common pin. The tree of output pins
# from the clock port gives each pair's last common pin: the lowest output
# pin above both.


def variation_skew(corner, late_rows, early_rows):
    """Worst pair over late_rows (late side) and early_rows (early side), two
    different pins: (skew, late row, early row, common pin, credit)."""
    tree = trees[corner]
    children = {}
    for name, node in tree.items():
        children.setdefault(node["parent"], []).append(name)
    below = {}
    for role, rows in (("late", late_rows), ("early", early_rows)):
        for row in rows:
            below.setdefault(row["driver"], {}).setdefault(row["pin"], {})[role] = row
    best = [-math.inf, None, None, None, None]

    def credit(name):
        node = tree[name]
        return late_value(node["late_ns"]) - late_value(node["early_ns"])

    def walk(name):
        """Latest late and earliest early below the output pin name, each
        with its row; the pairs that part at name are scored on the way."""
        entries = []
        for pin, roles in below.get(name, {}).items():
            late = roles.get("late")
            early = roles.get("early")
            entries.append(((float(late["late_ns"]), late) if late else (-math.inf, None),
                            (float(early["early_ns"]), early) if early else (math.inf, None), pin))
        for child in children.get(name, []):
            late, early = walk(child)
            entries.append((late, early, child))
        lates = sorted(entries, key=lambda entry: -entry[0][0])[:2]
        earlies = sorted(entries, key=lambda entry: entry[1][0])[:2]
        for late_entry in lates:
            for early_entry in earlies:
                if late_entry[2] == early_entry[2] or late_entry[0][1] is None or early_entry[1][1] is None:
                    continue
                shared = credit(name)
                skew = late_entry[0][0] - early_entry[1][0] - shared
                if skew > best[0]:
                    best[:] = [skew, late_entry[0][1], early_entry[1][1], name, shared]
        late = max((entry[0] for entry in entries), key=lambda item: item[0], default=(-math.inf, None))
        early = min((entry[1] for entry in entries), key=lambda item: item[0], default=(math.inf, None))
        return late, early

    roots = [name for name, node in tree.items() if node["parent"] == ""]
    sys.setrecursionlimit(10000)
    for root in roots:
        walk(root)
    return tuple(best)


summary = {}
pairs = {}
for corner in corners:
    for region in clk_mem_regions + other_regions + ["none"]:
        rows = [row for row in arrivals[corner] if row["region"] == region]
        if not [row for row in rows if row["kind"] != "gate"]:
            continue
        if region in other_regions:
            tap = late_value(roots[corner].get(region, {}).get("late_ns"))
        else:
            tap = late_value(taps[corner].get(region, {}).get("tap_late_ns"))
        summary[(corner, region)] = spread(rows, tap)
    for root in scan_roots + ["none"]:
        rows = [row for row in shift_arrivals[corner] if row["root"] == root]
        if [row for row in rows if row["kind"] != "gate"]:
            tap = late_value(shift_roots[corner].get(root, {}).get("late_ns"))
            summary[(corner, f"scan_clk {root}")] = spread(rows, tap)
    scan_rows = [row for row in shift_arrivals[corner] if row["root"] != "none"]
    summary[(corner, "scan_clk")] = spread(scan_rows, math.nan)
    clk_mem_rows = [row for row in arrivals[corner] if row["region"] in clk_mem_regions]
    summary[(corner, "clk_mem")] = spread(clk_mem_rows, math.nan)

say()
say("Insertion (late, ns) and skew by region")
say(f"{'corner':6s} {'region':14s} {'flops':>6s} {'macros':>6s} {'tap':>6s} {'min':>6s} {'mean':>6s} "
    f"{'max':>6s} {'skew':>6s}")
for (corner, region), entry in summary.items():
    tap_text = f"{entry['tap']:6.3f}" if not math.isnan(entry["tap"]) else f"{'':6s}"
    say(f"{corner:6s} {region:14s} {entry['flops']:6d} {entry['macros']:6d} {tap_text} {entry['low']:6.3f} "
        f"{entry['mean']:6.3f} {entry['high']:6.3f} {entry['high'] - entry['low']:6.3f}"
        + (f"  {entry['untimed']} untimed" if entry["untimed"] else ""))

say()
for corner in corners:
    mean = means[corner].get("clk_mem", math.nan)
    say(f"info  {corner}: mean clk_mem arrival at the registers {mean:.3f} ns, "
        f"{mean - arguments.neighbor_clock:+.3f} ns from the neighbor's clock at {arguments.neighbor_clock} ns")

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

say()
for corner in corners:
    clk_mem = [summary[(corner, region)] for region in clk_mem_regions if (corner, region) in summary]
    untimed = sum(entry["untimed"] for entry in clk_mem)
    check(len(clk_mem) == len(clk_mem_regions) and untimed == 0,
          f"{corner}: every clk_mem region has timed sinks ({untimed} untimed)")
    stray = summary.get((corner, "none"))
    check(stray is None, f"{corner}: every clk_mem clock pin lies below a tap "
          f"({stray['flops'] if stray else 0} outside)")
    highest = max(entry["high"] for entry in clk_mem)
    lowest = min(entry["low"] for entry in clk_mem)
    check(highest <= arguments.insertion,
          f"{corner}: clk_mem insertion {highest:.3f} ns <= {arguments.insertion} ns "
          f"(latest late arrival, with the SDC's 5% late derate)")
    say(f"info  {corner}: clk_mem spread of the late arrivals {highest - lowest:.3f} ns")
    for group, limit in (("clk_mem", arguments.skew), ("rck_ram", arguments.rck_skew),
                         ("rck_flash", arguments.rck_skew)):
        regions = clk_mem_regions if group == "clk_mem" else [group]
        rows = [row for row in arrivals[corner] if row["region"] in regions and row["kind"] != "gate"
                and row["late_ns"] and row["early_ns"]]
        tree = trees[corner]
        orphans = sorted(name for name, node in tree.items() if node["parent"] and node["parent"] not in tree)
        untimed = sorted(name for name, node in tree.items()
                         if math.isnan(late_value(node["late_ns"])) or math.isnan(late_value(node["early_ns"])))
        if group == "clk_mem":
            check(not orphans, f"{corner}: every clock tree output pin hangs from a clock port"
                  + (f" ({len(orphans)} not, {' '.join(orphans[:3])})" if orphans else ""))
            check(not untimed, f"{corner}: every clock tree output pin is timed"
                  + (f" ({len(untimed)} not, {' '.join(untimed[:3])})" if untimed else ""))
        lost = sorted(row["pin"] for row in rows if row["driver"] not in trees[corner])
        check(not lost, f"{corner}: every {group} clock pin's driver is in the clock tree"
              + (f" ({len(lost)} not, {' '.join(lost[:3])})" if lost else ""))
        skew, late_row, early_row, common, shared = variation_skew(corner, rows, rows)
        pairs[(corner, group)] = (skew, late_row, early_row, common, shared)
        if math.isnan(skew):
            check(False, f"{corner}: {group} skew with on-chip variation not measured (an untimed common pin)")
            continue
        if late_row is None:
            check(False, f"{corner}: {group} skew with on-chip variation not measured (no pair of timed pins)")
            continue
        check(skew <= limit,
              f"{corner}: {group} skew with on-chip variation {skew:.3f} ns <= {limit} ns")
        say(f"      late {float(late_row['late_ns']):.4f} ns at {late_row['pin']} ({late_row['region']})")
        say(f"      early {float(early_row['early_ns']):.4f} ns at {early_row['pin']} ({early_row['region']})")
        say(f"      common pin {common}, late less early there {shared:.4f} ns")
    ports = [summary[(corner, region)] for region in port_regions]
    port_means = [entry["mean"] for entry in ports]
    say(f"info  {corner}: port-register taps' mean arrivals span {max(port_means) - min(port_means):.3f} ns "
        f"(plan 0.15 ns)")
    for region in ("rck_ram", "rck_flash"):
        entry = summary.get((corner, region), {"low": math.nan, "high": math.nan, "untimed": 1})
        check(entry["untimed"] == 0, f"{corner}: every {region} clock pin is timed ({entry['untimed']} untimed)")
        say(f"info  {corner}: {region} spread of the late arrivals {entry['high'] - entry['low']:.3f} ns")
    stray = summary.get((corner, "scan_clk none"))
    check(stray is None and summary[(corner, "scan_clk")]["untimed"] == 0,
          f"{corner}: every scan_clk clock pin lies below a root mux and is timed "
          f"({stray['count'] if stray else 0} outside)")

# The skew with variation of each pair of regions: the late side in the
# row's region, the early side in the column's
region_pairs = {}
for corner in corners:
    timed_rows = {region: [row for row in arrivals[corner] if row["region"] == region and row["kind"] != "gate"
                           and row["late_ns"] and row["early_ns"]] for region in clk_mem_regions}
    for late_region in clk_mem_regions:
        for early_region in clk_mem_regions:
            region_pairs[(corner, late_region, early_region)] = variation_skew(
                corner, timed_rows[late_region], timed_rows[early_region])[0]
    say()
    say(f"{corner}: clk_mem skew with on-chip variation by pair of regions (ns): late side in the row, "
        f"early side in the column")
    say(f"{'':9s} " + " ".join(f"{region:>8s}" for region in clk_mem_regions))
    for late_region in clk_mem_regions:
        say(f"{late_region:9s} " + " ".join(f"{region_pairs[(corner, late_region, region)]:8.3f}"
                                            for region in clk_mem_regions))

rows = arrivals["slow"]
flops = [row for row in rows if row["kind"] == "flop" and row["region"] in clk_mem_regions + ["none"]]
gated = [row for row in flops if row["region"] not in ("free", "none")]
share = len(gated) / len(flops) if flops else 0.0
check(share >= arguments.gated,
      f"clk_mem flops behind a regional gate {len(gated)} of {len(flops)} = {share:.1%} >= {arguments.gated:.0%}")
behind = [row for row in flops if row.get("register_gate")]
behind_share = len(behind) / len(flops) if flops else 0.0
say(f"info  clk_mem flops behind a register-level gate {len(behind)} of {len(flops)} = {behind_share:.1%}")

# ----------------------------------------------------------------------------
#  Taps and gate enables
# ----------------------------------------------------------------------------

planned = {}
try:
    with open(arguments.tap_plan) as text:
        plan = text.read()
    for region, x, y in re.findall(r"\{u_clocks\.u_gate_(\w+)\.\* ([0-9.]+) ([0-9.]+)\}", plan):
        planned[region] = (float(x), float(y))
except OSError:
    pass

say()
say("Gates at the taps and enable slack (ns)")
say(f"{'region':9s} {'gates':>5s} {'x':>8s} {'y':>8s} {'from plan':>9s} "
    + " ".join(f"{corner + ' ' + side:>10s}" for corner in corners for side in ("setup", "hold")))
for region in clk_mem_regions + ["free_south"]:
    row = taps["slow"][region]
    gates = int(row["gates_on_branch"])
    x, y = float(row["x_um"]), float(row["y_um"])
    slacks = []
    for corner in corners:
        slacks += [taps[corner][region]["enable_setup_ns"], taps[corner][region]["enable_hold_ns"]]
    if region.startswith("free"):
        say(f"{region:9s} {gates:5d} {x:8.1f} {y:8.1f}")
        check(gates == 0, f"{region} tap drives no gate ({gates})")
        continue
    distance = math.nan
    if region in planned:
        distance = abs(planned[region][0] - x) + abs(planned[region][1] - y)
    say(f"{region:9s} {gates:5d} {x:8.1f} {y:8.1f} {distance:9.1f} "
        + " ".join(f"{float(value):10.3f}" if value not in ("", "INF") else f"{'none':>10s}" for value in slacks))
    check(gates == 1, f"{region}: exactly one gate on the tap's branch ({gates})")
    check(distance <= arguments.tap_distance,
          f"{region}: gate within {arguments.tap_distance:.0f} um of its tap ({distance:.1f} um)")
    for corner in corners:
        for side in ("setup", "hold"):
            value = taps[corner][region][f"enable_{side}_ns"]
            timed = value not in ("", "INF") and abs(float(value)) < 1e6
            check(timed and float(value) >= 0.0,
                  f"{corner}: {region} enable {side} slack {value or 'none'} ns >= 0")

# ----------------------------------------------------------------------------
#  Port gates
# ----------------------------------------------------------------------------

PORT_GATE = re.compile(r"^(\S+)\.u_gate([01])\.u_cell$")
SRAM_PIN = re.compile(r"^(\S+)\.u_macro/clk([01])$")


def timed(value):
    number = float(value)
    if math.isnan(number) or abs(number) >= 1e6:
        raise ValueError(f"untimed value {value}")
    return number


def own_pin(gate, pin):
    gate_match, pin_match = PORT_GATE.match(gate), SRAM_PIN.match(pin)
    return bool(gate_match and pin_match and gate_match.groups() == pin_match.groups())


port_gates = {corner: {} for corner in corners}
missing = {}
unread = {corner: [] for corner in corners}
for corner in corners:
    try:
        rows = read_rows(f"port_gates_{corner}.csv")
    except OSError as error:
        missing[corner] = error
        continue
    for line, row in enumerate(rows, 2):
        try:
            port_gates[corner][row["gate"]] = {
                "region": row["region"], "pin": row["sram_pin"], "pins": int(row["sram_pins"]),
                "distance": float(row["distance_um"]), "late": timed(row["pin_late_ns"]),
                "setup": timed(row["enable_setup_ns"]), "hold": timed(row["enable_hold_ns"])}
        except (KeyError, TypeError, ValueError) as error:
            unread[corner].append(f"line {line}: {error}")

say()
say("Port gates: SRAM pin insertion (late arrival, with the SDC's 5% late derate) and enable slack (ns)")
say(f"{'gate':36s} {'region':8s} {'um':>5s} " + " ".join(f"{corner + ' ' + quantity:>14s}" for corner in corners
                                                       for quantity in ("insertion", "setup", "hold")))
for gate in sorted(set(port_gates["slow"]) | set(port_gates["fast"])):
    entries = [port_gates[corner].get(gate) for corner in corners]
    first = next(entry for entry in entries if entry)
    figures = []
    for entry in entries:
        if entry:
            values = (entry["late"], entry["setup"], entry["hold"])
            figures += [f"{value:14.3f}" for value in values]
        else:
            figures += [f"{'none':>14s}"] * 3
    say(f"{gate:36s} {first['region']:8s} {first['distance']:5.1f} " + " ".join(figures))

gated_regions = [region for region in clk_mem_regions if region != "free"]
for corner in corners:
    gates = port_gates[corner]
    if corner in missing:
        check(False, f"{corner}: port gates not measured ({missing[corner]})")
    else:
        check(not unread[corner], f"{corner}: every port gate row is read"
              + (f" ({len(unread[corner])} not, {'; '.join(unread[corner][:3])})" if unread[corner] else ""))
    check(len(gates) == arguments.port_gates,
          f"{corner}: {len(gates)} port gates found, {arguments.port_gates} expected")
    strays = sorted(gate for gate, entry in gates.items() if entry["region"] not in gated_regions)
    check(not strays, f"{corner}: every port gate lies below a regional gate"
          + (f" ({len(strays)} not, {' '.join(strays[:3])})" if strays else ""))
    crossed = sorted(gate for gate, entry in gates.items()
                     if entry["pins"] != 1 or not own_pin(gate, entry["pin"]))
    check(not crossed, f"{corner}: every port gate drives its own port's SRAM clock pin alone"
          + (f" ({len(crossed)} not, {' '.join(crossed[:3])})" if crossed else ""))
    for side in ("setup", "hold"):
        negative = sum(1 for entry in gates.values() if entry[side] < 0.0)
        if gates:
            worst = min(gates, key=lambda gate: gates[gate][side])
            where = f"worst {gates[worst][side]:.3f} ns at {worst}"
        else:
            where = "no port gate read"
        check(bool(gates) and negative == 0,
              f"{corner}: port gate enable {side} slack >= 0 ({where}, {negative} negative)")
check(set(port_gates["slow"]) == set(port_gates["fast"]), "the same port gates at both corners")

# ----------------------------------------------------------------------------
#  Register-level gates
# ----------------------------------------------------------------------------

COPY = re.compile(r"_copy\d+$")


def read_columns(name, columns):
    with open(os.path.join(arguments.folder, name)) as text:
        reader = csv.DictReader(text)
        absent = [column for column in columns if column not in (reader.fieldnames or [])]
        if absent:
            raise ValueError(f"{name} has no column {' '.join(absent)}")
        return list(reader)


register_gates = {corner: {} for corner in corners}
gate_cells = {corner: None for corner in corners}
register_missing = {}
cells_missing = {}
register_unread = {corner: [] for corner in corners}
for corner in corners:
    try:
        rows = read_columns(f"register_gates_{corner}.csv",
                            ["gate", "original", "region", "registers", "clk_early_ns", "clk_late_ns",
                             "enable_setup_ns", "enable_hold_ns"])
    except (OSError, ValueError) as error:
        register_missing[corner] = error
        rows = []
    for line, row in enumerate(rows, 2):
        try:
            if not row["gate"] or row["original"] != COPY.sub("", row["gate"]):
                raise ValueError(f"gate {row['gate']!r} with original {row['original']!r}")
            register_gates[corner][row["gate"]] = {
                "original": row["original"], "region": row["region"], "registers": int(row["registers"]),
                "early": timed(row["clk_early_ns"]), "late": timed(row["clk_late_ns"]),
                "setup": timed(row["enable_setup_ns"]), "hold": timed(row["enable_hold_ns"])}
        except (TypeError, ValueError) as error:
            register_unread[corner].append(f"line {line}: {error}")
    # The gates that the database holds, counted apart from the clock walk
    try:
        cells = read_columns(f"register_gate_cells_{corner}.csv", ["gate", "master"])
        if not all(row["gate"] for row in cells):
            raise ValueError(f"register_gate_cells_{corner}.csv has a row without a gate")
        gate_cells[corner] = {row["gate"] for row in cells}
    except (OSError, ValueError) as error:
        cells_missing[corner] = error

listed = next((register_gates[corner] for corner in corners if register_gates[corner]), {})
gate_counts = []
for region in gated_regions + ["all"]:
    gates = [gate for gate, entry in listed.items() if region in ("all", entry["region"])]
    if gates or region == "all":
        copies = sum(1 for gate in gates if COPY.search(gate))
        gate_counts.append((region, len(gates) - copies, copies, sum(listed[gate]["registers"] for gate in gates)))

say()
say("Register-level gates by region: gates, copies and the registers behind them")
say(f"{'region':9s} {'gates':>6s} {'copies':>6s} {'registers':>9s}")
for region, gates, copies, registers in gate_counts:
    say(f"{region:9s} {gates:6d} {copies:6d} {registers:9d}")

for corner in corners:
    gates, cells = register_gates[corner], gate_cells[corner]
    if corner in register_missing:
        check(False, f"{corner}: register-level gates not measured ({register_missing[corner]})")
    else:
        check(not register_unread[corner], f"{corner}: every register-level gate row is read"
              + (f" ({len(register_unread[corner])} not, {'; '.join(register_unread[corner][:3])})"
                 if register_unread[corner] else ""))
    if cells is None:
        check(False, f"{corner}: {len(gates)} register-level gates found by the clock walk, none counted in "
              f"the database ({cells_missing[corner]})")
    else:
        odd = sorted(set(gates) ^ cells)
        check(not odd, f"{corner}: {len(gates)} register-level gates found by the clock walk, {len(cells)} in "
              "the database" + (f" ({len(odd)} not in both, {' '.join(odd[:3])})" if odd else ""))
    strays = sorted(gate for gate, entry in gates.items() if entry["region"] not in gated_regions)
    check(not strays, f"{corner}: every register-level gate lies below a regional gate"
          + (f" ({len(strays)} not, {' '.join(strays[:3])})" if strays else ""))
    counted = {gate: entry["registers"] for gate, entry in gates.items() if entry["registers"]}
    marked = {}
    for row in arrivals[corner]:
        if row["kind"] == "flop" and row.get("register_gate"):
            marked[row["register_gate"]] = marked.get(row["register_gate"], 0) + 1
    check(counted == marked, f"{corner}: {sum(counted.values())} registers behind register-level gates in the "
          f"gate table, {sum(marked.values())} in the arrivals")
    for side in ("setup", "hold"):
        negative = sum(1 for entry in gates.values() if entry[side] < 0.0)
        if gates:
            worst = min(gates, key=lambda gate: gates[gate][side])
            where = f"worst {gates[worst][side]:.3f} ns at {worst}"
        elif cells == set():
            where = "no register-level gate, none in the database"
        else:
            where = "no register-level gate read"
        check(negative == 0 and (bool(gates) or cells == set()),
              f"{corner}: register-level gate enable {side} slack >= 0 ({where}, {negative} negative)")
check(set(register_gates["slow"]) == set(register_gates["fast"]), "the same register-level gates at both corners")

# ----------------------------------------------------------------------------
#  Clock-path slew
# ----------------------------------------------------------------------------

say()
say("Slew on the clock network from every clock port, in each mode")
for mode, prefix in (("func", ""), ("shift", "shift_")):
    for corner in corners:
        try:
            with open(os.path.join(arguments.folder, f"clock_slew_{prefix}{corner}.txt")) as text:
                count, worst, pin = (text.read().split() + ["", "", ""])[:3]
            count = int(count)
            worst = float(worst)
        except (OSError, ValueError) as error:
            check(False, f"{mode} {corner}: clock-path slew not measured ({error})")
            continue
        check(count > 0 and worst <= arguments.clock_slew,
              f"{mode} {corner}: clock-path slew {worst:.3f} ns <= {arguments.clock_slew} ns "
              f"over {count} clock-network pins (worst at {pin})")

say()
say(f"{len(misses)} checks missed" if misses else "all clock checks pass")
with open(os.path.join(arguments.folder, "clock_report.txt"), "w") as text:
    text.write("\n".join(lines) + "\n")

# ----------------------------------------------------------------------------
#  Hand-off table
# ----------------------------------------------------------------------------


def rst_table(header, body):
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in body]
    return text + [rule]


def paragraph(text):
    # Words such as on-chip stay whole, as reStructuredText reads a line break as a space.
    return textwrap.fill(text, 78, break_on_hyphens=False)


def ns(value):
    return "" if math.isnan(value) else f"{value:.2f}"


def database_stamp(name):
    if not name:
        return "an unnamed database"
    try:
        digest = hashlib.md5()
        with open(name, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
        return f"{name} (md5 {digest.hexdigest()[:12]})"
    except OSError:
        return name


try:
    checkout = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True,
                              text=True, check=True).stdout.strip()
except (OSError, subprocess.CalledProcessError):
    checkout = "unknown"

slow, fast = corner_names["slow"], corner_names["fast"]
table = [f".. Generated by flow/clock_report.py ({arguments.target}) from {database_stamp(arguments.database)}"
         f" of {'run ' + arguments.run if arguments.run else 'an unnamed run'}, checkout {checkout}.",
         ""]
table += [paragraph(
    f"The clock arrivals below are measured on the extracted layout at {slow} and {fast}, each mode and "
    "corner in a session of its own. Each figure is the late arrival in ns at the clock pin of a flop or "
    "SRAM, counted from the clock port, and the skew of a region is the spread of its late arrivals. "
    "A register belongs to the region of the regional gate above it, also behind a register-level gate, "
    "and to the free branch where no regional gate is above it. The tap is the arrival at the gate's clock "
    "input, at the north tap for the free branch and at the root mux output for the other trees. scan_clk is timed in shift "
    "mode, below each root mux in turn."), ""]

for corner in corners:
    body = []
    for region in clk_mem_regions + ["clk_mem"] + other_regions + [f"scan_clk {root}" for root in scan_roots] + ["scan_clk"]:
        entry = summary.get((corner, region))
        if entry is None:
            continue
        label = re.sub(r"^scan_clk (\w+)$", r"scan_clk, \1 root", region)
        label = {"clk_mem": "all regions", "scan_clk": "scan_clk, all roots"}.get(region, label)
        body.append([label, str(entry["flops"]), str(entry["macros"]), ns(entry["tap"]), ns(entry["low"]),
                     ns(entry["mean"]), ns(entry["high"]), ns(entry["high"] - entry["low"])])
    table += [f"The arrivals at {corner_names[corner]} are listed below.", ""]
    table += rst_table(["Region", "Flops", "Macros", "Tap", "Earliest", "Mean", "Latest", "Skew"], body)
    table += [""]

rows = []
for quantity, limit, key in (("clk_mem insertion, latest clock pin", arguments.insertion, "insertion"),
                             ("clk_mem skew with on-chip variation", arguments.skew, "clk_mem"),
                             ("clk_mem spread of the late arrivals", None, "spread"),
                             ("rck_ram skew with on-chip variation", arguments.rck_skew, "rck_ram"),
                             ("rck_ram spread of the late arrivals", None, "rck_ram spread"),
                             ("rck_flash skew with on-chip variation", arguments.rck_skew, "rck_flash"),
                             ("rck_flash spread of the late arrivals", None, "rck_flash spread")):
    values = []
    for corner in corners:
        if key == "insertion":
            values.append(summary[(corner, "clk_mem")]["high"])
        elif key == "spread":
            values.append(summary[(corner, "clk_mem")]["high"] - summary[(corner, "clk_mem")]["low"])
        elif key.endswith(" spread"):
            entry = summary[(corner, key.split()[0])]
            values.append(entry["high"] - entry["low"])
        else:
            values.append(pairs[(corner, key)][0])
    if limit is None:
        rows.append([quantity, "", ns(values[0]), ns(values[1]), ""])
    else:
        state = "met" if all(value <= limit for value in values) else "missed"
        rows.append([quantity, f"{limit:.1f}", ns(values[0]), ns(values[1]), state])
table += [paragraph(
    "The limits of the specification, section 7.3, stand beside the measured values below. The arrivals "
    "are timed with the SDC's derates, 5% added to every cell and net delay for the late arrival and 5% "
    "taken off for the early one, as sign-off times them. The insertion is the latest late arrival. A skew "
    "with on-chip variation is the largest, over every pair of clock pins of the clock, of the late "
    "arrival at one less the early arrival at the other less the variation on the path that the two "
    "share (late less early arrival at their last common pin). The spread of the late arrivals is the "
    "figure that releases up to 2.0 held to the skew limits, and has no limit of its own."), ""]
table += rst_table(["Quantity", "Limit", slow, fast, "State"], rows)
table += [""]

for corner in corners:
    skew, late_row, early_row, common, shared = pairs[(corner, "clk_mem")]
    if late_row is None:
        continue
    table += [paragraph(
        f"At {corner_names[corner]} the worst clk_mem pair is the late arrival at {late_row['pin']} "
        f"({late_row['region']}), {float(late_row['late_ns']):.3f} ns, against the early arrival at "
        f"{early_row['pin']} ({early_row['region']}), {float(early_row['early_ns']):.3f} ns. Their last "
        f"common pin is {common}, where the late and early arrivals differ by {shared:.3f} ns, so the skew "
        f"with variation is {skew:.3f} ns."), ""]

body = [[late_region] + [ns(region_pairs[("slow", late_region, early_region)]) for early_region in clk_mem_regions]
        for late_region in clk_mem_regions]
table += [paragraph(
    f"The clk_mem skew with on-chip variation at {slow} by pair of regions is listed below, with the late "
    "side in the row's region and the early side in the column's."), ""]
table += rst_table(["Late, early"] + clk_mem_regions, body)
table += [""]

rows = []
for corner in corners:
    mean = means[corner]["clk_mem"]
    rows.append([corner_names[corner], f"{mean:.2f}", f"{mean - arguments.neighbor_clock:+.2f}"])
table += [paragraph(
    "The port budgets count from the mean clk_mem arrival at the registers, midway between early and late "
    f"and without SRAMs and gates. The top delivers the neighbor's clock {arguments.neighbor_clock} ns "
    "after its root, and the offset below is how much later the block's mean arrival comes."), ""]
table += rst_table(["Corner", "Mean arrival", f"Offset from {arguments.neighbor_clock} ns"], rows)
table += [""]

rows = []
for gate in sorted(set(port_gates["slow"]) | set(port_gates["fast"])):
    entries = [port_gates[corner].get(gate) for corner in corners]
    row = [gate, next(entry for entry in entries if entry)["pin"]]
    for entry in entries:
        if entry:
            row += [ns(entry["late"]), f"{entry['setup']:+.2f}", f"{entry['hold']:+.2f}"]
        else:
            row += ["", "", ""]
    rows.append(row)
table += [paragraph(
    "Each SRAM clock pin is driven by a port gate of its own, whose enable is the port's select. The port "
    "gates are listed below, with the insertion at the SRAM pin (the late arrival) and the setup and hold "
    "slack of the enable, in ns."), ""]
table += rst_table(["Gate", "SRAM pin"] + [f"{name} {quantity}" for name in (slow, fast)
                                           for quantity in ("insertion", "setup", "hold")], rows)
table += [""]

if listed:
    body = [["all regions" if region == "all" else region, str(gates), str(copies), str(registers)]
            for region, gates, copies, registers in gate_counts]
    table += [paragraph(
        "Register-level gates clock groups of registers below the regional gates. The clock tree stage copies "
        "a gate whose registers spread over more than one leaf box, and each copy drives a share of them. The "
        f"gates, their copies and the registers behind them are listed below by region. {len(behind)} of "
        f"{len(flops)} clk_mem flops ({behind_share:.1%}) are behind a register-level gate."), ""]
    table += rst_table(["Region", "Gates", "Copies", "Registers"], body)
    table += [""]
    rows = []
    for corner in corners:
        gates = register_gates[corner]
        if not gates:
            continue
        setup = min(gates, key=lambda gate: gates[gate]["setup"])
        hold = min(gates, key=lambda gate: gates[gate]["hold"])
        rows.append([corner_names[corner], f"{gates[setup]['setup']:+.2f}", setup,
                     f"{gates[hold]['hold']:+.2f}", hold])
    table += [paragraph("The worst setup and hold slack of a register-level gate's enable at each corner is "
                        "given below in ns, with the gate."), ""]
    table += rst_table(["Corner", "Setup", "Gate", "Hold", "Gate"], rows)
elif all(gate_cells[corner] == set() for corner in corners):
    table += ["The database contains no register-level gates.", ""]
else:
    table += ["No register-level gate was measured.", ""]

table_file = arguments.table or os.path.join(arguments.folder, "clock_table.rst")
with open(table_file, "w") as text:
    text.write("\n".join(table) + "\n")
print(f"wrote {table_file}")

sys.exit(1 if misses else 0)
