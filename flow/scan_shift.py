#!/usr/bin/env python3
# ============================================================================
#  scan_shift.py    Shift simulation of every stitched scan chain
# ============================================================================

import argparse
import os
import pathlib
import random
import re
import shlex
import subprocess
import sys
import tomllib

ROOT = pathlib.Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "tb_scan_shift.sv"

parser = argparse.ArgumentParser(description="Flush a known pattern through every scan chain.")
parser.add_argument("--db", required=True, help="layout database to write the netlist from")
parser.add_argument("--chains", required=True, help="chain order written by the stitching step")
parser.add_argument("--case", required=True, help="test case (TOML)")
parser.add_argument("--out", required=True, help="work folder")
parser.add_argument("--layout-tool", required=True, help="command that runs a layout script")
parser.add_argument("--simulator", required=True, help="command that compiles and runs the bench")
args = parser.parse_args()

out = pathlib.Path(args.out).resolve()
out.mkdir(parents=True, exist_ok=True)
case = tomllib.loads(pathlib.Path(args.case).read_text())

# ----------------------------------------------------------------------------
#  Chains as stitched
# ----------------------------------------------------------------------------

order = {}
with open(args.chains) as table:
    next(table)
    for line in table:
        chain, position, kind, _root, instance = line.rstrip("\n").split("\t")
        if kind == "flop":
            order.setdefault(int(chain), []).append(instance)
lengths = [len(order.get(chain, [])) for chain in range(max(order) + 1)]

# ----------------------------------------------------------------------------
#  Netlist
# ----------------------------------------------------------------------------

netlist = out / "netlist.v"
script = out / "write_netlist.tcl"
script.write_text(f"read_db {pathlib.Path(args.db).resolve()}\nwrite_verilog {netlist}\n")
with open(out / "netlist.log", "w") as log:
    status = subprocess.run(shlex.split(args.layout_tool) + [str(script)], stdout=log,
                            stderr=subprocess.STDOUT).returncode
if status != 0 or not netlist.exists():
    sys.exit(f"netlist not written, see {out / 'netlist.log'}")
text = netlist.read_text()


def instance_span(name):
    """Start and end of an instance's connection list in the netlist."""
    declared = re.compile(r"\s\\?" + re.escape(name.replace("\\", "")) + r"\s*\(")
    match = declared.search(text)
    if match is None:
        sys.exit(f"instance {name} not in the netlist")
    return match.start(), text.index(");", match.start())


def scan_input(name):
    start, end = instance_span(name)
    match = re.compile(r"\.SCD\(([^)]*)\)").search(text, start, end)
    if match is None:
        sys.exit(f"instance {name} has no SCD pin")
    return match


# A broken case takes one flop out of a chain by feeding its successor from
# its own scan input, so the chain is one flop short.
broken = case.get("break")
if broken:
    flops = order[broken["chain"]]
    position = broken["position"]
    skipped = scan_input(flops[position]).group(1)
    target = scan_input(flops[position + 1])
    text = text[:target.start(1)] + skipped + text[target.end(1):]
    netlist = out / "netlist_broken.v"
    netlist.write_text(text)
    print(f"chain {broken['chain']}: flop {position} ({flops[position]}) bypassed")

# A capture case holds one flop's scan enable low, so that in shift it takes
# its functional D input, which the chain must then show.
captured = case.get("capture")
if captured:
    flop = order[captured["chain"]][captured["position"]]
    start, end = instance_span(flop)
    enable = re.compile(r"\.SCE\(([^)]*)\)").search(text, start, end)
    if enable is None:
        sys.exit(f"instance {flop} has no SCE pin")
    text = text[:enable.start(1)] + "1'b0" + text[enable.end(1):]
    netlist = out / "netlist_capture.v"
    netlist.write_text(text)
    print(f"chain {captured['chain']}: flop {captured['position']} ({flop}) takes its D input in shift")

# ----------------------------------------------------------------------------
#  Pattern
# ----------------------------------------------------------------------------

extra = case.get("extra", 64)
cycles = 2 * max(lengths) + extra
generator = random.Random(case.get("seed", 1))
with open(out / "pattern.mem", "w") as memory:
    for _ in range(cycles):
        memory.write(f"{generator.getrandbits(len(lengths)):02x}\n")
with open(out / "lengths.mem", "w") as memory:
    for length in lengths:
        memory.write(f"{length:08x}\n")

# ----------------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------------

# The kit's models run without specify blocks. Their one-unit register delay
# keeps every chain free of races, as all clock paths are zero delay.
kit = pathlib.Path(os.environ["PDK_ROOT"]) / os.environ.get("PDK", "sky130A") / "libs.ref"
cells = kit / "sky130_fd_sc_hd" / "verilog"
macros = sorted(set(re.findall(r"^\s*(sky130_sram_\w+)\s", text, re.M)))
files = [cells / "primitives.v", cells / "sky130_fd_sc_hd.v"]
files += [kit / "sky130_sram_macros" / "verilog" / f"{macro}.v" for macro in macros]
files += [netlist, BENCH]
(out / "files.f").write_text("\n".join(["-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-nospecify"]
                                       + [str(name) for name in files]) + "\n")

command = shlex.split(args.simulator) + [
    "-f", str(out / "files.f"), "--top", "tb_scan_shift",
    f"+pattern={out / 'pattern.mem'}", f"+lengths={out / 'lengths.mem'}",
    f"+cycles={cycles}", f"+extra={extra}",
]
with open(out / "shift.log", "w") as log:
    status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=out).returncode

# ----------------------------------------------------------------------------
#  Result
# ----------------------------------------------------------------------------

results = {}
for line in (out / "shift.log").read_text().splitlines():
    match = re.match(r"chain (\d+) length (\d+) checked (\d+) errors (\d+) first (-?\d+)", line)
    if match:
        results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]

print(f"{'chain':>5} {'length':>7} {'checked':>8} {'errors':>7}  result")
failed = 0
for chain, length in enumerate(lengths):
    if chain not in results:
        print(f"{chain:5d} {length:7d} {'-':>8} {'-':>7}  no result")
        failed += 1
        continue
    simulated, checked, errors, first = results[chain]
    good = simulated == length and errors == 0 and checked == length + extra
    failed += not good
    note = "flushes" if good else f"fails, first error at cycle {first}"
    print(f"{chain:5d} {length:7d} {checked:8d} {errors:7d}  {note}")

if status != 0 or failed:
    print(f"{failed} of {len(lengths)} chains fail (simulator exit {status}), see {out / 'shift.log'}")
    sys.exit(1)
print(f"all {len(lengths)} chains flush with their exact lengths")
