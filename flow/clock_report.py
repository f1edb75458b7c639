#!/usr/bin/env python3
# ============================================================================
#  clock_report.py    Clock insertion and skew by region
# ============================================================================

import argparse
import csv
import math
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("folder")
parser.add_argument("--insertion", type=float, default=4.0)
parser.add_argument("--skew", type=float, default=0.6)
parser.add_argument("--rck-skew", type=float, default=0.5)
parser.add_argument("--gated", type=float, default=0.90)
parser.add_argument("--tap-plan", default=os.path.join(os.environ.get("BUILD", "build"), "floorplan", "plan.tcl"))
parser.add_argument("--tap-distance", type=float, default=30.0)
parser.add_argument("--clock-slew", type=float, default=1.0,
                    help="the SDC's slew limit (set_max_transition), which binds clock paths too")
arguments = parser.parse_args()

corners = ["slow", "fast"]
clk_mem_regions = ["ports", "cache", "bank0", "bank1", "wbuf", "ramseq", "flashseq", "free"]
port_regions = ["ports", "free", "ramseq", "flashseq"]
other_regions = ["rck_ram", "rck_flash", "pclk"]
misses = []
lines = []


def say(text=""):
    lines.append(text)
    print(text)


def check(passed, text):
    say(f"{'pass' if passed else 'MISS'}  {text}")
    if not passed:
        misses.append(text)


# ----------------------------------------------------------------------------
#  Arrivals
# ----------------------------------------------------------------------------

arrivals = {}
taps = {}
for corner in corners:
    try:
        with open(os.path.join(arguments.folder, f"arrivals_{corner}.csv")) as text:
            arrivals[corner] = list(csv.DictReader(text))
        with open(os.path.join(arguments.folder, f"taps_{corner}.csv")) as text:
            taps[corner] = {row["region"]: row for row in csv.DictReader(text)}
        with open(os.path.join(arguments.folder, f"parasitics_{corner}.txt")) as text:
            say(f"{corner:5s} parasitics {text.read().strip()}")
    except OSError as error:
        check(False, f"{corner} corner has no measurement ({error})")

if misses:
    sys.exit(1)

say()
say("Insertion (late, ns) and skew by region")
say(f"{'corner':6s} {'region':9s} {'flops':>6s} {'macros':>6s} {'tap':>6s} {'min':>6s} {'mean':>6s} "
    f"{'max':>6s} {'skew':>6s}")

summary = {}
for corner in corners:
    for region in clk_mem_regions + other_regions + ["none"]:
        rows = [row for row in arrivals[corner] if row["region"] == region and row["kind"] != "gate"]
        if not rows:
            continue
        late = [float(row["late_ns"]) for row in rows if row["late_ns"]]
        untimed = len(rows) - len(late)
        flops = sum(1 for row in rows if row["kind"] == "flop")
        macros = sum(1 for row in rows if row["kind"] == "macro")
        tap = taps[corner].get(region, {}).get("tap_late_ns", "")
        if late:
            low, high, mean = min(late), max(late), sum(late) / len(late)
        else:
            low = high = mean = math.nan
        summary[(corner, region)] = (low, mean, high, untimed, flops)
        tap_text = f"{float(tap):6.3f}" if tap else f"{'':6s}"
        say(f"{corner:6s} {region:9s} {flops:6d} {macros:6d} {tap_text} {low:6.3f} {mean:6.3f} {high:6.3f} "
            f"{high - low:6.3f}" + (f"  {untimed} untimed" if untimed else ""))

# ----------------------------------------------------------------------------
#  Checks
# ----------------------------------------------------------------------------

say()
for corner in corners:
    clk_mem = [summary[(corner, region)] for region in clk_mem_regions if (corner, region) in summary]
    untimed = sum(entry[3] for entry in clk_mem)
    check(len(clk_mem) == len(clk_mem_regions) and untimed == 0,
          f"{corner}: every clk_mem region has timed sinks ({untimed} untimed)")
    stray = summary.get((corner, "none"))
    check(stray is None, f"{corner}: every clk_mem clock pin lies below a tap "
          f"({stray[4] if stray else 0} outside)")
    highest = max(entry[2] for entry in clk_mem)
    lowest = min(entry[0] for entry in clk_mem)
    check(highest <= arguments.insertion,
          f"{corner}: clk_mem insertion {highest:.3f} ns <= {arguments.insertion} ns")
    check(highest - lowest <= arguments.skew,
          f"{corner}: clk_mem skew across regions {highest - lowest:.3f} ns <= {arguments.skew} ns")
    ports = [summary[(corner, region)] for region in port_regions]
    means = [entry[1] for entry in ports]
    say(f"info  {corner}: port-register taps' mean arrivals span {max(means) - min(means):.3f} ns "
        f"(plan 0.15 ns)")
    for region in ("rck_ram", "rck_flash"):
        low, mean, high, untimed, flops = summary.get((corner, region), (math.nan,) * 3 + (1, 0))
        check(untimed == 0 and high - low <= arguments.rck_skew,
              f"{corner}: {region} skew {high - low:.3f} ns <= {arguments.rck_skew} ns")

rows = arrivals["slow"]
flops = [row for row in rows if row["kind"] == "flop" and row["region"] in clk_mem_regions + ["none"]]
gated = [row for row in flops if row["region"] not in ("free", "none")]
share = len(gated) / len(flops) if flops else 0.0
check(share >= arguments.gated,
      f"clk_mem flops behind a regional gate {len(gated)} of {len(flops)} = {share:.1%} >= {arguments.gated:.0%}")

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
#  Clock-path slew
# ----------------------------------------------------------------------------

say()
say("Slew on the clock network, func mode (shift shares the tree below the root muxes)")
for corner in corners:
    try:
        with open(os.path.join(arguments.folder, f"clock_slew_{corner}.txt")) as text:
            count, worst, pin = (text.read().split() + ["", "", ""])[:3]
        count = int(count)
        worst = float(worst)
    except (OSError, ValueError) as error:
        check(False, f"{corner}: clock-path slew not measured ({error})")
        continue
    check(count > 0 and worst <= arguments.clock_slew,
          f"{corner}: clock-path slew {worst:.3f} ns <= {arguments.clock_slew} ns "
          f"over {count} clock-network pins (worst at {pin})")

say()
say(f"{len(misses)} checks missed" if misses else "all clock checks pass")
with open(os.path.join(arguments.folder, "clock_report.txt"), "w") as text:
    text.write("\n".join(lines) + "\n")
sys.exit(1 if misses else 0)
