#!/usr/bin/env python3
# ============================================================================
#  clock_path.py    Stage table of two clock path readings
# ============================================================================

import argparse
import csv
import collections

parser = argparse.ArgumentParser()
parser.add_argument("first", help="stages CSV, for example the tree stage's estimate")
parser.add_argument("second", help="stages CSV of the same layout, for example extracted")
parser.add_argument("--names", default="estimate,extracted")
parser.add_argument("--region", action="append", default=[], help="regions to list stage by stage")
arguments = parser.parse_args()
first_name, second_name = arguments.names.split(",")


def read(name):
    regions = collections.OrderedDict()
    with open(name) as text:
        for row in csv.DictReader(text):
            regions.setdefault(row["region"], []).append(row)
    return regions


first = read(arguments.first)
second = read(arguments.second)

# ----------------------------------------------------------------------------
#  Latest sink of each region
# ----------------------------------------------------------------------------

print(f"{'region':12s} {first_name:>10s} {second_name:>10s} {'difference':>10s}")
for region, rows in second.items():
    late_second = float(rows[-1]["output_ns"])
    late_first = float(first[region][-1]["output_ns"]) if region in first else float("nan")
    print(f"{region:12s} {late_first:10.3f} {late_second:10.3f} {late_second - late_first:10.3f}")

# ----------------------------------------------------------------------------
#  Stages on the way
# ----------------------------------------------------------------------------

# Stages are matched by cell name. A stage's delay is its cell's delay and
# the wire from its output to the next stage's input.
for region in arguments.region:
    print()
    print(f"{region}: stage delays in ns ({first_name} / {second_name})")
    print(f"{'cell':34s} {'master':24s} {'fanout':>6s} {first_name[:9]:>9s} {second_name[:9]:>9s}")
    delays = {}
    for name, table in (("first", first), ("second", second)):
        rows = table.get(region, [])
        for index, row in enumerate(rows[:-1]):
            end = float(rows[index + 1]["input_ns"])
            delays.setdefault(row["cell"], {})[name] = end - float(row["input_ns"])
    for row in second.get(region, [])[:-1]:
        pair = delays[row["cell"]]
        text_first = f"{pair['first']:9.3f}" if "first" in pair else f"{'-':>9s}"
        print(f"{row['cell'][:34]:34s} {row['master'].replace('sky130_fd_sc_hd__', ''):24s} "
              f"{row['fanout']:>6s} {text_first} {pair['second']:9.3f}")
