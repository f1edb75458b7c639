#!/usr/bin/env python3
# ============================================================================
#  check_floorplan.py    Placed DEF against floorplan and scan targets
# ============================================================================

import fnmatch
import math
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
SETTINGS = os.path.join(HERE, "settings.mk")
ASPECT_RANGE = (1.3, 1.5)
UTILIZATION_WINDOW = 0.03
LAYER_ORDER = ["li1", "met1", "met2", "met3", "met4", "met5"]

misses = []
listed = []

# Open items that tb/pending lists by key are reported and let through.
pending_path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tb", "pending")
pending = set()
if os.path.exists(pending_path):
    for line in open(pending_path):
        if line.split():
            pending.add(line.split()[0])


def check(condition, message, key=None):
    if not condition:
        if key in pending:
            listed.append(message)
        else:
            misses.append(message)


# ----------------------------------------------------------------------------
#  Settings and views
# ----------------------------------------------------------------------------

def read_settings(path):
    values = {}
    text = open(path).read().replace("\\\n", " ")
    for name, value in re.findall(r"^export[ \t]+(\w+)[ \t]*:?=[ \t]*(.*)$", text, re.M):
        values[name] = " ".join(value.split())
    return values


settings = read_settings(SETTINGS)
number = lambda name: float(settings[name])

macro_sizes = {}
lef_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A/libs.ref/sky130_sram_macros/lef")
for macro in settings["SRAM_MACROS"].split():
    body = open(os.path.join(lef_dir, macro + ".lef")).read()
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    macro_sizes[macro] = (width, height)

# ----------------------------------------------------------------------------
#  DEF
# ----------------------------------------------------------------------------

def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for x, y, orient, count, step in re.findall(
            r"^ROW \S+ unithd (-?\d+) (-?\d+) (\w+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        rows.append((float(x) / scale, float(y) / scale,
                     (float(x) + int(count) * float(step)) / scale, float(y) / scale + 2.72))
    components = {}
    unplaced = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    place = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for line in section.split(";"):
        words = line.split()
        if len(words) < 3 or words[0] != "-":
            continue
        name, master = words[1].replace("\\", ""), words[2]
        found = place.search(line)
        if not found:
            unplaced.append(name)
            continue
        status, x, y, orient = found.groups()
        components[name] = (master, status, float(x) / scale, float(y) / scale, orient)
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for block in re.split(r"\n\s*- ", section)[1:]:
        name = block.split()[0].replace("\\", "")
        layer = re.search(r"LAYER (\S+)", block)
        place = re.search(r"(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
        if layer and place:
            pins[name] = (layer.group(1), float(place.group(1)) / scale, float(place.group(2)) / scale)
    blockages = []
    found = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.S | re.M)
    if found:
        for soft, box in re.findall(r"- PLACEMENT( \+ SOFT)?\s+RECT (\( .*? \) \( .*? \))", found.group(1)):
            values = [float(v) / scale for v in re.findall(r"-?\d+", box)]
            blockages.append((bool(soft), values))
    found = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    special_layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", found.group(1))) if found else set()
    return die, rows, components, unplaced, pins, blockages, special_layers


def orient_name(orient):
    return {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX"}.get(orient, orient)


die, rows, components, unplaced, pins, blockages, special_layers = read_def(sys.argv[1])
core = [min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows)]
core_width, core_height = core[2] - core[0], core[3] - core[1]

# ----------------------------------------------------------------------------
#  Macros: placement, orientation, grid and halos
# ----------------------------------------------------------------------------

macros = {name: c for name, c in components.items() if c[0] in macro_sizes}
check(len(macros) == 12, f"{len(macros)} SRAMs placed, 12 expected")
halo = number("MACRO_HALO")
pitch, offset = number("SRAM_Y_PITCH"), number("SRAM_Y_OFFSET")
centre_x = (core[0] + core[2]) / 2


def bbox(name):
    master, status, x, y, orient = macros[name]
    width, height = macro_sizes[master]
    return x, y, x + width, y + height


bank0 = sorted(bbox(n) for n in macros if n.startswith("u_bank0."))
bank1 = sorted(bbox(n) for n in macros if n.startswith("u_bank1."))
smalls = sorted(bbox(n) for n in macros if not n.startswith(("u_bank0.", "u_bank1.")))
logic_x0 = max(b[2] for b in bank0)
logic_x1 = min(b[0] for b in smalls)
logic_mid = (logic_x0 + logic_x1) / 2

for name, (master, status, x, y, orient) in sorted(macros.items()):
    x0, y0, x1, y1 = bbox(name)
    check(status in ("FIXED", "FIRM", "PLACED"), f"{name} is not placed")
    check(core[0] - 0.01 <= x0 and x1 <= core[2] + 0.01 and core[1] - 0.01 <= y0 and y1 <= core[3] + 0.01,
          f"{name} lies outside the core")
    lift = (y1 - offset) / pitch
    check(abs(lift - round(lift)) < 0.01 / pitch, f"{name} top edge {y1:.2f} is not {offset} um above the {pitch} um grid")
    orient = orient_name(orient)
    # The read port select pins sit on the right edge in R0 and must face the
    # logic column.
    west_of_logic = (x0 + x1) / 2 < logic_mid
    check(orient in (("R0", "MX") if west_of_logic else ("MY", "R180")),
          f"{name} orientation {orient} turns its read port away from the logic column")
    if name.startswith("u_bank0."):
        check(abs(x0 - core[0]) < 0.01, f"{name} is not flush with the west core edge")
    if name.startswith("u_bank1."):
        check(abs(x1 - core[2]) < 0.01, f"{name} is not flush with the east core edge")

# Adjacent rows of each macro column are mirrored images of each other.
for column_name, prefixes in (("bank 0", ("u_bank0.",)), ("bank 1", ("u_bank1.",)),
                              ("small SRAM", ("u_cache.", "u_wbuf."))):
    column = sorted((bbox(n)[1], orient_name(macros[n][4])) for n in macros if n.startswith(prefixes))
    for (y_low, low), (y_high, high) in zip(column, column[1:]):
        check(low != high, f"{column_name} rows at {y_low:.1f} and {y_high:.1f} are not mirrored")
check(len({round(b[0], 2) for b in smalls}) == 1, "the small SRAMs do not stand in one column")

# No standard cell overlaps a macro or its halo.
boxes = [bbox(n) for n in macros]
for name, (master, status, x, y, orient) in components.items():
    if master in macro_sizes:
        continue
    for x0, y0, x1, y1 in boxes:
        if x0 - halo < x + 0.1 and x < x1 + halo - 0.1 and y0 - halo < y + 1.36 < y1 + halo:
            misses.append(f"{name} sits in a macro halo at {x:.2f} {y:.2f}")
            break

# The channels of the bank columns, the gaps of the small column and the
# channel east of it carry soft blockages.
soft = [box for is_soft, box in blockages if is_soft]


def covered(x0, y0, x1, y1):
    return any(b[0] <= x0 + 1 and b[2] >= x1 - 1 and b[1] <= y0 + 1 and b[3] >= y1 - 1 for b in soft)


for column_name, column in (("bank 0", bank0), ("bank 1", bank1), ("small SRAM", smalls)):
    for k, (low, high) in enumerate(zip(column, column[1:])):
        check(covered(low[0], low[3], low[2], high[1]),
              f"{column_name} channel {low[3]:.1f} to {high[1]:.1f} has no soft blockage")
east_channel = (max(b[2] for b in smalls), core[1], min(b[0] for b in bank1), core[3])
check(covered(*east_channel), "the channel east of the small SRAMs has no soft blockage")

# ----------------------------------------------------------------------------
#  Outline and utilization
# ----------------------------------------------------------------------------

check(core_width * core_height / 1e6 <= number("MAX_CORE_AREA_MM2"),
      f"core of {core_width * core_height / 1e6:.2f} mm2 is over the limit")
aspect = core_width / core_height
check(ASPECT_RANGE[0] <= aspect <= ASPECT_RANGE[1], f"core aspect ratio {aspect:.2f} is outside {ASPECT_RANGE}")

cell_sizes = {}
platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/sky130hd/lef")
master = None
for line in open(os.path.join(platform, "sky130_fd_sc_hd_merged.lef")):
    words = line.split()
    if words[:1] == ["MACRO"]:
        master = words[1]
    elif words[:1] == ["SIZE"] and master:
        cell_sizes[master] = float(words[1]) * float(words[3])
# Filler and decap cells of the final layout count as empty rows.
spacers = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__decap_", "sky130_fd_sc_hd__fakediode_")


def utilization_of(rows, components):
    row_area = sum((r[2] - r[0]) * (r[3] - r[1]) for r in rows)
    area = sum(cell_sizes.get(c[0], 0.0) for c in components.values()
               if c[0] not in macro_sizes and not c[0].startswith(spacers))
    return area / row_area, row_area


utilization, row_area = utilization_of(rows, components)
check(len(unplaced) == 0, f"{len(unplaced)} components are not placed")

# Starting utilization: the scan netlist and its taps over the rows of the
# database that placement starts from, or of the placed one when none is given


def masters_of(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    return {words[1]: (words[2],) for words in (line.split() for line in section.split(";"))
            if len(words) >= 3 and words[0] == "-"}


if len(sys.argv) > 2:
    start_rows = read_def(sys.argv[2])[1]
    start_utilization, _ = utilization_of(start_rows, masters_of(sys.argv[2]))
else:
    start_utilization = utilization
target = number("TARGET_UTILIZATION")
check(abs(start_utilization - target) <= UTILIZATION_WINDOW,
      f"starting row utilization {start_utilization:.1%} is not within {UTILIZATION_WINDOW:.0%} of {target:.0%}")
check(utilization <= number("PLACE_DENSITY"), f"row utilization {utilization:.1%} is over the placement density",
      "row_utilization")

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------

sides = [
    (["ahb_*", "clk_mem", "rst_mem_n"], "north", logic_x0, logic_x1),
    (["flash_*", "rck_flash"], "south", logic_x0, logic_mid),
    (["ram_*", "rck_ram"], "south", logic_mid, logic_x1),
    (["scan_*"], "south", logic_x0, logic_x1),
    (["apb_*", "pclk", "rst_apb_n"], "west", core[1], core[3]),
]
for name, (layer, x, y) in sorted(pins.items()):
    if name in ("VDD", "VSS"):
        continue
    rule = next((s for s in sides if any(fnmatch.fnmatchcase(name, p) for p in s[0])), None)
    if rule is None:
        misses.append(f"pin {name} has no side")
        continue
    patterns, side, low, high = rule
    at = {"north": abs(y - die[3]) < 1.0, "south": abs(y - die[1]) < 1.0,
          "west": abs(x - die[0]) < 1.0, "east": abs(x - die[2]) < 1.0}[side]
    along = x if side in ("north", "south") else y
    check(at and low <= along <= high, f"pin {name} at {x:.2f} {y:.2f} is not on the {side} edge span")
    check(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(settings["MAX_ROUTING_LAYER"]),
          f"pin {name} is on {layer}, above the top routing layer")
check(abs(pins["clk_mem"][1] - logic_mid) < 0.1 * (logic_x1 - logic_x0),
      "clk_mem is not at the middle of the AHB pins")

# ----------------------------------------------------------------------------
#  Scan
# ----------------------------------------------------------------------------

exceptions = settings["SCAN_EXCEPTIONS"].split()
plain = 0
for name, (master, status, x, y, orient) in components.items():
    if re.match(r"sky130_fd_sc_hd__(df|edf)", master):
        if any(fnmatch.fnmatchcase(name, p) for p in exceptions):
            plain += 1
        else:
            misses.append(f"flop {name} ({master}) is not a scan flop")
scan = sum(1 for c in components.values() if re.match(r"sky130_fd_sc_hd__s(e?)df", c[0]))

# ----------------------------------------------------------------------------
#  Routing layers
# ----------------------------------------------------------------------------

check(settings["MIN_ROUTING_LAYER"] == "met1", f"lowest routing layer is {settings['MIN_ROUTING_LAYER']}")
check(settings["MAX_ROUTING_LAYER"] == "met5", f"top routing layer is {settings['MAX_ROUTING_LAYER']}")
for layer in special_layers:
    check(layer in LAYER_ORDER, f"supply wiring on {layer}")

# ----------------------------------------------------------------------------
#  Verdict
# ----------------------------------------------------------------------------

print(f"core           {core_width:.2f} x {core_height:.2f} um, aspect {aspect:.3f}")
print(f"rows           {row_area / 1e6:.3f} mm2, utilization {start_utilization:.1%} at the start of "
      f"placement, {utilization:.1%} placed (cells and taps)")
print(f"die            {die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um = {(die[2] - die[0]) * (die[3] - die[1]) / 1e6:.3f} mm2")
print(f"scan flops     {scan}, plain flops {plain} (listed exceptions)")
print(f"pins           {len(pins) - 2} signal pins checked")
for item in listed:
    print(f"PENDING {item}")
for miss in misses[:40]:
    print(f"MISS {miss}")
if len(misses) > 40:
    print(f"MISS and {len(misses) - 40} more")
print("FAIL" if misses else "PASS")
sys.exit(1 if misses else 0)
