#!/usr/bin/env python3
# ============================================================================
#  floorplan.py    Outline, macro, pin and tap plan from synthesis
# ============================================================================

import math
import os
import re
import sys

env = os.environ

SITE_WIDTH = 0.46
ROW_HEIGHT = 2.72
MET2_OFFSET, MET2_PITCH = 0.23, 0.46
MET3_OFFSET, MET3_PITCH = 0.34, 0.68
MET1_PITCH = 0.34

FLOP = re.compile(r"^sky130_fd_sc_hd__(df[a-z]+_\d)$")


def setting(name):
    return float(env[name])


def snap(value, pitch, offset=0.0, mode="nearest"):
    steps = (value - offset) / pitch
    if mode == "up":
        steps = math.ceil(steps - 1e-6)
    elif mode == "down":
        steps = math.floor(steps + 1e-6)
    else:
        steps = round(steps)
    return round(offset + steps * pitch, 3)


# ----------------------------------------------------------------------------
#  Cell area after the scan swap
# ----------------------------------------------------------------------------

def liberty_areas(path):
    areas = {}
    name = None
    with open(path) as text:
        for line in text:
            found = re.match(r'\s*cell\s*\(\s*"?([\w]+)"?\s*\)', line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if found and name and name not in areas:
                areas[name] = float(found.group(1))
    return areas


def netlist_cells(path):
    """Instances of the top module as (master, name) pairs, ports as (direction, name, width)."""
    cells, ports = [], []
    with open(path) as text:
        body = text.read()
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = name.strip()
            if width:
                high, low = map(int, width[1:-1].split(":"))
                ports += [(direction, f"{name}[{bit}]") for bit in range(min(high, low), max(high, low) + 1)]
            else:
                ports.append((direction, name))
    for master, name in re.findall(r"^\s*(sky130_\w+)\s+(\\\S+|\S+)\s*\(", body, re.M):
        cells.append((master, name.lstrip("\\")))
    return cells, ports


areas = liberty_areas(env["LIB_SLOW"])
cells, ports = netlist_cells(env["SYNTH_NETLIST"])
macro_names = set(env["SRAM_MACROS"].split())

cell_count = 0
cell_area = 0.0
flops = 0
for master, name in cells:
    if master in macro_names:
        continue
    cell_count += 1
    area = areas.get(master, 0.0)
    found = FLOP.match(master)
    if found:
        flops += 1
        twin = "sky130_fd_sc_hd__s" + found.group(1)
        if not re.search(r"stage1", name) and twin in areas:
            area = areas[twin]
    cell_area += area

# ----------------------------------------------------------------------------
#  Macro sizes
# ----------------------------------------------------------------------------

sizes = {}
for lef in env["FLOW_SRAM_LEFS"].split():
    with open(lef) as text:
        body = text.read()
    macro = re.search(r"^MACRO (\S+)", body, re.M).group(1)
    width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
    sizes[macro] = (width, height)

way_width, way_height = sizes["sky130_sram_2kbyte_1rw1r_32x512_8"]
small_width, small_height = sizes["sky130_sram_1kbyte_1rw1r_32x256_8"]

halo = setting("MACRO_HALO")
channel = setting("SRAM_CHANNEL")
apb_channel = setting("APB_CHANNEL")
margin = setting("CORE_MARGIN")
grid_pitch = setting("SRAM_Y_PITCH")
grid_offset = setting("SRAM_Y_OFFSET")

macro_area = 8 * (way_width + 2 * halo) * (way_height + 2 * halo) \
    + 4 * (small_width + 2 * halo) * (small_height + 2 * halo)

# ----------------------------------------------------------------------------
#  Outline
# ----------------------------------------------------------------------------

core_x0 = snap(margin, SITE_WIDTH, 0.0, "up")
core_y0 = snap(margin, ROW_HEIGHT, 0.0, "up")


def sram_y(bottom, height, mode):
    """Lower edge that puts the top edge on the 6.9 um grid, plus its offset."""
    return round(snap(bottom + height - grid_offset, grid_pitch, 0.0, mode) + grid_offset - height, 3)


def stack_column():
    """Four way SRAMs from the core bottom up; the middle channel carries APB."""
    rows = [sram_y(core_y0, way_height, "up")]
    for gap, mode in ((channel, "nearest"), (apb_channel, "up"), (channel, "nearest")):
        rows.append(sram_y(rows[-1] + way_height + gap, way_height, mode))
    return rows


column = stack_column()
column_height = column[-1] + way_height - core_y0
target_area = macro_area + cell_area / setting("TARGET_UTILIZATION")
aspect = setting("ASPECT_RATIO")

height = max(column_height, math.sqrt(target_area / aspect))
min_width = 2 * way_width + 2 * small_width + 3 * channel
width = max(min_width, target_area / height)
height = snap(height, ROW_HEIGHT, 0.0, "up")
width = snap(width, SITE_WIDTH, 0.0, "up")
core_x1 = round(core_x0 + width, 3)
core_y1 = round(core_y0 + height, 3)
die_x1 = snap(core_x1 + margin, SITE_WIDTH, 0.0, "up")
die_y1 = snap(core_y1 + margin, ROW_HEIGHT, 0.0, "up")

# Spread the rows over the core when the area sets the height.
spare = (core_y1 - core_y0) - column_height
if spare > grid_pitch:
    bottom = column[0]
    top = sram_y(core_y1 - way_height, way_height, "down")
    step = (top - bottom) / 3
    column = [bottom] + [sram_y(bottom + step * k, way_height, "nearest") for k in (1, 2)] + [top]

if width * height / 1e6 > setting("MAX_CORE_AREA_MM2"):
    sys.exit(f"core of {width * height / 1e6:.2f} mm2 exceeds the outline limit")

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

# From the south: the lower read channel holds way 1, the upper one way 0, and
# the APB channel between them holds two write ports. The read port (top edge
# data, right edge select) faces the centre, so the west column is R0 or MX and
# the east column its mirror image.
bank_rows = [("u_way1_lo", "R0"), ("u_way1_hi", "MX"), ("u_way0_hi", "R0"), ("u_way0_lo", "MX")]
east_orient = {"R0": "MY", "MX": "R180"}

macros = []
for (way, orient), y in zip(bank_rows, column):
    macros.append((f"u_bank0.{way}.*", core_x0, y, orient, way_width, way_height))
    macros.append((f"u_bank1.{way}.*", round(core_x1 - way_width, 3), y, east_orient[orient], way_width, way_height))

centre_x0 = core_x0 + way_width
centre_x1 = core_x1 - way_width
centre_width = centre_x1 - centre_x0
side_gap = (centre_width - 2 * small_width) / 3
left_x = snap(centre_x0 + side_gap, SITE_WIDTH, core_x0, "nearest")
right_x = snap(centre_x1 - side_gap - small_width, SITE_WIDTH, core_x0, "nearest")

free_height = (core_y1 - core_y0) - 2 * small_height
wbuf_y = sram_y(core_y0 + 0.25 * free_height, small_height, "nearest")
tag_y = sram_y(wbuf_y + small_height + 0.37 * free_height, small_height, "nearest")
macros += [
    ("u_cache.u_tag0.*", left_x, tag_y, "R0", small_width, small_height),
    ("u_cache.u_tag1.*", right_x, tag_y, "MY", small_width, small_height),
    ("u_wbuf.u_data_lo.*", left_x, wbuf_y, "R0", small_width, small_height),
    ("u_wbuf.u_data_hi.*", right_x, wbuf_y, "MY", small_width, small_height),
]

# Channels between the rows of each bank column, which get soft blockages.
channels = []
for side, x0 in (("west", core_x0), ("east", core_x1 - way_width)):
    for k in range(3):
        y0 = column[k] + way_height
        y1 = column[k + 1]
        kind = "apb" if k == 1 else "read"
        channels.append((f"{side}_{k}_{k + 1}", kind, x0, y0, x0 + way_width, y1))

# ----------------------------------------------------------------------------
#  Pins
# ----------------------------------------------------------------------------

SIGNAL_ORDER = ["hsel", "haddr", "htrans", "hwrite", "hsize", "hburst", "hprot", "hmastlock", "hready",
                "hwdata", "hrdata", "hreadyout", "hresp",
                "cs_n", "ck_en", "dq_out", "dq_oe", "rwds_out", "rwds_oe", "dq_in", "rx_valid",
                "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr",
                "mode", "en", "in", "out"]


def order(name):
    found = re.match(r"([a-z]+)_(?:([ids])_)?([a-z_]+?)(?:\[(\d+)\])?$", name)
    prefix, port, signal, bit = found.groups()
    rank = SIGNAL_ORDER.index(signal) if signal in SIGNAL_ORDER else len(SIGNAL_ORDER)
    return ("ids".index(port) if port else 0, rank, int(bit) if bit else 0)


names = [name for _, name in ports]
group = lambda prefix: sorted([n for n in names if n.startswith(prefix)], key=order)

north = group("ahb_i_") + group("ahb_d_") + group("ahb_s_")
middle = len(north) // 2
north = north[:middle] + ["clk_mem", "rst_mem_n"] + north[middle:]

flash = group("flash_")
flash = [n for n in flash if "dq_in" not in n and "rx_valid" not in n] + ["rck_flash"] \
    + [n for n in flash if "dq_in" in n or "rx_valid" in n]
ram = group("ram_")
ram = [n for n in ram if "dq_in" in n or "rx_valid" in n] + ["rck_ram"] \
    + [n for n in ram if "dq_in" not in n and "rx_valid" not in n]

west = group("apb_") + ["pclk", "rst_apb_n"] + [n for n in group("scan_") if n != "scan_clk"] + ["scan_clk"]
west = [n for n in west if n in names]

placed = set(north + flash + ram + west)
missing = [n for n in names if n not in placed]
if missing:
    sys.exit(f"ports without a side: {' '.join(missing)}")


def spread(pins, start, end, offset, pitch):
    """Pins evenly on whole tracks between start and end, centred."""
    tracks = max(1, int((end - start) / (len(pins) * pitch)))
    step = tracks * pitch
    first = snap((start + end) / 2 - step * (len(pins) - 1) / 2, pitch, offset, "nearest")
    return [(pin, round(first + k * step, 3)) for k, pin in enumerate(pins)], step


north_edge, north_pitch = spread(north, centre_x0 + halo, centre_x1 - halo, MET2_OFFSET, MET2_PITCH)
centre_mid = (centre_x0 + centre_x1) / 2
flash_edge, flash_pitch = spread(flash, centre_x0 + halo, centre_mid - 10, MET2_OFFSET, MET2_PITCH)
ram_edge, ram_pitch = spread(ram, centre_mid + 10, centre_x1 - halo, MET2_OFFSET, MET2_PITCH)
apb = [c for c in channels if c[0] == "west_1_2"][0]
west_edge, west_pitch = spread(west, apb[3] + halo, apb[5] - halo, MET3_OFFSET, MET3_PITCH)

pins = [(p, env["PIN_LAYER_NS"], x, die_y1, "north") for p, x in north_edge]
pins += [(p, env["PIN_LAYER_NS"], x, 0.0, "south") for p, x in flash_edge + ram_edge]
pins += [(p, env["PIN_LAYER_EW"], 0.0, y, "west") for p, y in west_edge]
pin_x = {p: x for p, _, x, _, _ in pins}
pin_y = {p: y for p, _, _, y, _ in pins}

# ----------------------------------------------------------------------------
#  Clock taps
# ----------------------------------------------------------------------------

mid_y = (core_y0 + core_y1) / 2
taps = [
    ("u_clocks.u_gate_ports.*", centre_mid, core_y1 - 80),
    ("u_clocks.u_gate_cache.*", centre_mid, tag_y + small_height / 2),
    ("u_clocks.u_gate_bank0.*", core_x0 + way_width + halo + 20, mid_y),
    ("u_clocks.u_gate_bank1.*", core_x1 - way_width - halo - 30, mid_y),
    ("u_clocks.u_gate_wbuf.*", centre_mid, wbuf_y + small_height + 40),
    ("u_clocks.u_gate_ramseq.*", centre_x1 - halo - 60, core_y0 + 40),
    ("u_clocks.u_gate_flashseq.*", centre_x0 + halo + 60, core_y0 + 40),
    ("u_clocks.u_mux_mem.*", pin_x["clk_mem"], core_y1 - 20),
    ("u_clocks.u_mux_rck_ram.*", pin_x["rck_ram"], core_y0 + 15),
    ("u_clocks.u_mux_rck_flash.*", pin_x["rck_flash"], core_y0 + 15),
    ("u_clocks.u_mux_pclk.*", core_x0 + 15, pin_y["pclk"]),
]

# ----------------------------------------------------------------------------
#  Channel track use
# ----------------------------------------------------------------------------

def macro_pins(lef):
    with open(lef) as text:
        body = text.read()
    found = []
    for name, block in re.findall(r"PIN (\S+)\n(.*?)END \1", body, re.S):
        if "USE POWER" in block or "USE GROUND" in block:
            continue
        rect = re.search(r"RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", block)
        x0, y0, x1, y1 = map(float, rect.groups())
        found.append(((x0 + x1) / 2, (y0 + y1) / 2))
    return found


way_pins = macro_pins([l for l in env["FLOW_SRAM_LEFS"].split() if "32x512" in l][0])


def placed_pins(x, y, orient):
    result = []
    for px, py in way_pins:
        if orient in ("MX", "R180"):
            py = way_height - py
        if orient in ("MY", "R180"):
            px = way_width - px
        result.append((x + px, y + py))
    return result


all_way_pins = []
for pattern, x, y, orient, w, h in macros[:8]:
    all_way_pins += placed_pins(x, y, orient)

channel_report = []
for name, kind, x0, y0, x1, y1 in channels:
    nets = sum(1 for px, py in all_way_pins if x0 - 1 <= px <= x1 + 1 and y0 - 1 <= py <= y1 + 1)
    if kind == "apb":
        nets += len(west)
    tracks = int((y1 - y0) / MET1_PITCH) + int((y1 - y0) / MET3_PITCH)
    channel_report.append((name, kind, y1 - y0, nets, tracks))

# ----------------------------------------------------------------------------
#  Plan for the layout tool
# ----------------------------------------------------------------------------

build = os.path.join(env["BUILD"], "floorplan")
os.makedirs(build, exist_ok=True)
with open(os.path.join(build, "plan.tcl"), "w") as plan:
    plan.write(f"set die_area  {{0 0 {die_x1} {die_y1}}}\n")
    plan.write(f"set core_area {{{core_x0} {core_y0} {core_x1} {core_y1}}}\n\n")
    plan.write("set macro_plan {\n")
    for pattern, x, y, orient, w, h in macros:
        plan.write(f"    {{{pattern} {x} {y} {orient}}}\n")
    plan.write("}\n\nset channel_plan {\n")
    for name, kind, x0, y0, x1, y1 in channels:
        plan.write(f"    {{{name} {kind} {round(x0, 3)} {round(y0, 3)} {round(x1, 3)} {round(y1, 3)}}}\n")
    plan.write("}\n\nset pin_plan {\n")
    for pin, layer, x, y, side in pins:
        plan.write(f"    {{{pin} {layer} {x} {y} {side}}}\n")
    plan.write("}\n\nset tap_plan {\n")
    for pattern, x, y in taps:
        plan.write(f"    {{{pattern} {round(x, 3)} {round(y, 3)}}}\n")
    plan.write("}\n")

# ----------------------------------------------------------------------------
#  Report
# ----------------------------------------------------------------------------

core_area = width * height
rows_area = core_area - macro_area
print(f"cells              {cell_count}  ({flops} flops, scan twins counted)")
print(f"cell area          {cell_area / 1e6:.3f} mm2")
print(f"macro area         {macro_area / 1e6:.3f} mm2 with {halo} um halos")
print(f"target core        {target_area / 1e6:.3f} mm2 at {setting('TARGET_UTILIZATION'):.0%}")
print(f"core               {width:.2f} x {height:.2f} um = {core_area / 1e6:.3f} mm2")
print(f"die                {die_x1:.2f} x {die_y1:.2f} um = {die_x1 * die_y1 / 1e6:.3f} mm2")
print(f"aspect ratio       {width / height:.3f}")
print(f"row utilization    {cell_area / rows_area:.1%} (estimate before cutting rows)")
print(f"bank column        {column_height:.2f} um from the core bottom")
print(f"pin pitch          north {north_pitch:.2f}, south {flash_pitch:.2f}/{ram_pitch:.2f}, west {west_pitch:.2f} um")
print("channel            kind   height  nets  tracks (met1+met3)")
for name, kind, size, nets, tracks in channel_report:
    print(f"{name:18} {kind:6} {size:6.1f}  {nets:4}  {tracks:5}  {nets / tracks:.0%}")
