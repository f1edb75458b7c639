#!/usr/bin/env python3
# ============================================================================
#  floorplan.py    Outline, macro, pin and tap plan from synthesis
# ============================================================================

import fnmatch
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
MET4_TRACK = 0.92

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
flop_areas = []
cell_areas = []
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
        flop_areas.append((name, area))
    cell_areas.append((name, area))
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
read_channel = setting("BANK_READ_CHANNEL")
write_channel = setting("BANK_WRITE_CHANNEL")
east_channel = setting("EAST_CHANNEL")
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


# Each bank column stacks four way SRAMs from the core bottom with one bank
# channel between rows, and its height sets the core height.
rows = [sram_y(core_y0, way_height, "up")]
for channel in (read_channel, write_channel, read_channel):
    rows.append(sram_y(rows[-1] + way_height + channel, way_height, "up"))
column_height = rows[-1] + way_height - core_y0
height = snap(column_height, ROW_HEIGHT, 0.0, "up")

# The width gives the rows the cell area at the target utilization, unless
# CORE_WIDTH holds the width of a released outline.
target_area = macro_area + cell_area / setting("TARGET_UTILIZATION")
width = snap(target_area / height, SITE_WIDTH, 0.0, "up")
if env.get("CORE_WIDTH"):
    print(f"core width         {width:.2f} um from the cell area, {setting('CORE_WIDTH'):.2f} um held")
    width = setting("CORE_WIDTH")
logic_least = setting("LOGIC_MIN_WIDTH")
min_width = 2 * way_width + small_width + east_channel + logic_least + 2 * halo
if width < min_width:
    sys.exit(f"core width {width:.0f} um leaves the logic column under {logic_least:.0f} um")
core_x1 = round(core_x0 + width, 3)
core_y1 = round(core_y0 + height, 3)
die_x1 = snap(core_x1 + margin, SITE_WIDTH, 0.0, "up")
die_y1 = snap(core_y1 + margin, ROW_HEIGHT, 0.0, "up")

if width * height / 1e6 > setting("MAX_CORE_AREA_MM2"):
    sys.exit(f"core of {width * height / 1e6:.2f} mm2 exceeds the outline limit")

# ----------------------------------------------------------------------------
#  Macros
# ----------------------------------------------------------------------------

# From the west: bank 0, the logic column, the small SRAMs, the east channel
# and bank 1. The read port of every SRAM (address at the right edge in R0)
# faces the logic column, and adjacent rows are mirrored so that each bank
# channel holds two read ports or two write ports.
bank_rows = [("u_way1_lo", "R0"), ("u_way1_hi", "MX"), ("u_way0_hi", "R0"), ("u_way0_lo", "MX")]
east_orient = {"R0": "MY", "MX": "R180"}

macros = []
for (way, orient), y in zip(bank_rows, rows):
    macros.append((f"u_bank0.{way}.u_macro", core_x0, y, orient, way_width, way_height))
    macros.append((f"u_bank1.{way}.u_macro", round(core_x1 - way_width, 3), y, east_orient[orient], way_width, way_height))

# The small SRAMs stand in one column, each centred on a bank row, so that
# the gaps between them continue the bank channels of bank 1 to the logic.
# The cache control settles in the south, where the line fills arrive from
# the capture FIFOs, so the tags stand there, and the write-buffer data
# beside the write buffer between the cache and the ports.
small_x = snap(core_x1 - way_width - east_channel - small_width, SITE_WIDTH, core_x0, "down")
small_rows = [("u_cache.u_tag1.u_macro", "MY"), ("u_cache.u_tag0.u_macro", "R180"),
              ("u_wbuf.u_data_lo.u_macro", "MY"), ("u_wbuf.u_data_hi.u_macro", "R180")]
small_y = [sram_y(y + (way_height - small_height) / 2, small_height, "nearest") for y in rows]
# The top row stands one grid step lower, which leaves rows above it for the
# antenna diodes of its write-port inputs (run F3 left three violations there).
small_y[3] = round(small_y[3] - grid_pitch, 3)
# The bottom row stands one grid step higher, because a band under it of
# less than 14 um past the halo gets no rows, and the tag port-0 outputs
# there had no room for a buffer (run S5, 30 pins over their capacitance
# limit).
small_y[0] = round(small_y[0] + grid_pitch, 3)
for (pattern, orient), y in zip(small_rows, small_y):
    macros.append((pattern, small_x, y, orient, small_width, small_height))

logic_x0 = round(core_x0 + way_width + halo, 3)
logic_x1 = round(small_x - halo, 3)
logic_width = logic_x1 - logic_x0
logic_mid = (logic_x0 + logic_x1) / 2
east_x0 = small_x + small_width
east_x1 = core_x1 - way_width

# Channels between the rows of each column keep soft blockages. Global
# routing overflowed in the bank write channels while cells stood there
# (run F2).
channels = []
for side, x0 in (("west", core_x0), ("east", east_x1)):
    for k in range(3):
        kind = "write" if k == 1 else "read"
        channels.append((f"{side}_{k}_{k + 1}", kind, x0, rows[k] + way_height, x0 + way_width, rows[k + 1]))
for k in range(3):
    channels.append((f"small_{k}_{k + 1}", "gap", small_x, small_y[k] + small_height,
                     small_x + small_width, small_y[k + 1]))
channels.append(("east", "column", east_x0, core_y0, east_x1, core_y1))
# The strips between the small SRAM column and the core's south and north
# edges are blocked too: cells placed there in run R3 crowded the mouth of
# the south strip, and global routing left one gcell a track short.
channels.append(("small_south", "edge", small_x, core_y0, small_x + small_width, small_y[0]))
channels.append(("small_north", "edge", small_x, small_y[3] + small_height, small_x + small_width, core_y1))
blocked_channels = channels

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

apb = group("apb_") + ["pclk", "rst_apb_n"]
scan = [n for n in group("scan_") if n != "scan_clk"] + ["scan_clk"]
apb = [n for n in apb if n in names]
scan = [n for n in scan if n in names]

placed = set(north + flash + ram + apb + scan)
missing = [n for n in names if n not in placed]
if missing:
    sys.exit(f"ports without a side: {' '.join(missing)}")


def spread(pins, start, end, offset, pitch, least=1):
    """Pins evenly on whole tracks between start and end, centred."""
    tracks = max(least, int((end - start) / (len(pins) * pitch)))
    step = tracks * pitch
    if step * (len(pins) - 1) > end - start:
        sys.exit(f"{len(pins)} pins at {step:.2f} um do not fit between {start:.1f} and {end:.1f}")
    first = snap((start + end) / 2 - step * (len(pins) - 1) / 2, pitch, offset, "nearest")
    return [(pin, round(first + k * step, 3)) for k, pin in enumerate(pins)], step


north_edge, north_pitch = spread(north, logic_x0, logic_x1, MET2_OFFSET, MET2_PITCH)
# The scan pins stand in the middle of the south edge, between the flash and
# HyperRAM pins. On the west edge their wires crowded the bank 0 read channels.
flash_edge, flash_pitch = spread(flash, logic_x0, logic_mid - 40, MET2_OFFSET, MET2_PITCH)
scan_edge, scan_pitch = spread(scan, logic_mid - 30, logic_mid + 30, MET2_OFFSET, MET2_PITCH)
ram_edge, ram_pitch = spread(ram, logic_mid + 40, logic_x1, MET2_OFFSET, MET2_PITCH)

# The APB pins cross bank 0, which blocks met1 to met4, so their wires share
# its read channels with the SRAM read data. Each way SRAM has its port-0
# select, write enable, clock and part of its address on the outer edge
# within 190 um of its port-0 side, so the pins keep to the other part of the
# rows and the read channel between them, spread at one pitch over both
# spans. Pins on met5 kept the wires out of the channels but left met5 runs
# of some 700 um on gate inputs that broke the antenna side-area ratio by 2.5
# times (run F7).
WEST_KEEPOUT = 190.0
lower_span = (rows[0] + WEST_KEEPOUT, rows[1] + way_height - WEST_KEEPOUT)
upper_span = (rows[2] + WEST_KEEPOUT, rows[3] + way_height - WEST_KEEPOUT)
span_length = (lower_span[1] - lower_span[0]) + (upper_span[1] - upper_span[0])
west_pitch = snap(span_length / len(apb), MET3_PITCH, 0.0, "down")
west_edge = []
along = lower_span[0] + west_pitch / 2
for pin in apb:
    if lower_span[1] < along < upper_span[0]:
        along = upper_span[0] + west_pitch / 2
    west_edge.append((pin, snap(along, MET3_PITCH, MET3_OFFSET, "nearest")))
    along += west_pitch
if west_edge[-1][1] > upper_span[1]:
    sys.exit("APB pins do not fit beside bank 0")
apb_pitch = west_pitch

# The write ports of the top and bottom rows face the core edge, where no row
# is left for an antenna diode. A wire that comes down from met5 to such an
# input breaks the via4 gate-area ratio (run F8, seven pins), so met5 is
# obstructed along the top and bottom edges over the macro columns.
edge_keepout = setting("EDGE_MET5_KEEPOUT")
bottom_edge = max(rows[0], small_y[0]) + edge_keepout
top_edge = min(rows[3] + way_height, small_y[3] + small_height) - edge_keepout
obstructions = []
for x0, x1 in ((0.0, logic_x0 - halo), (logic_x1 + halo, die_x1)):
    obstructions.append(("met5", round(x0, 3), 0.0, round(x1, 3), round(bottom_edge, 3)))
    obstructions.append(("met5", round(x0, 3), round(top_edge, 3), round(x1, 3), die_y1))
# The same along the outer edges of the bank columns, beside each way SRAM's
# port-0 select, write enable, clock and address pins (run F9, four pins).
for k, y in enumerate(rows):
    low, high = (y, y + WEST_KEEPOUT) if k % 2 == 0 else (y + way_height - WEST_KEEPOUT, y + way_height)
    obstructions.append(("met5", 0.0, round(low, 3), round(core_x0 + edge_keepout, 3), round(high, 3)))
    obstructions.append(("met5", round(core_x1 - edge_keepout, 3), round(low, 3), die_x1, round(high, 3)))
# And over the east channel beside each small SRAM's port-0 pins, which face
# it in MY and R180 (run F13, four pins of the outer rows).
for k, y in enumerate(small_y):
    low, high = (y, y + WEST_KEEPOUT) if k % 2 == 0 else (y + small_height - WEST_KEEPOUT, y + small_height)
    obstructions.append(("met5", round(east_x0 - edge_keepout, 3), round(low, 3), round(east_x1, 3),
                         round(high, 3)))

pins = [(p, env["PIN_LAYER_NS"], x, die_y1, "north") for p, x in north_edge]
pins += [(p, env["PIN_LAYER_NS"], x, 0.0, "south") for p, x in flash_edge + scan_edge + ram_edge]
pins += [(p, env["PIN_LAYER_EW"], 0.0, y, "west") for p, y in west_edge]
pin_x = {p: x for p, _, x, _, _ in pins}
pin_y = {p: y for p, _, _, y, _ in pins}

# ----------------------------------------------------------------------------
#  Placement regions
# ----------------------------------------------------------------------------

# Each gated unit keeps its flops and its logic in one box at its tap.
# Synthesis keeps the unit names on every cell. The FIFO write sides and the
# APB shim run on other clocks and stay free.
FIFO_WRITE_SIDE = ["storage*", "beat_*", "wr_*", "u_sync_rd_pointer.*", "overflow_toggle$*"]

REGIONS = [
    ("ports",    ["u_port_*", "u_remap_*", "u_regs.*", "u_write_arb.*"], ["u_regs.u_shim.*"]),
    ("cache",    ["u_cache.*"], []),
    ("bank0",    ["u_bank0.*"], []),
    ("bank1",    ["u_bank1.*"], []),
    ("wbuf",     ["u_wbuf.*"], []),
    ("ramseq",   ["u_ram_seq.*", "u_ram_fifo.*"], ["u_ram_fifo." + p for p in FIFO_WRITE_SIDE]),
    ("flashseq", ["u_flash_seq.*", "u_flash_fifo.*"], ["u_flash_fifo." + p for p in FIFO_WRITE_SIDE]),
]


def member(name, include, exclude):
    return any(fnmatch.fnmatchcase(name, p) for p in include) \
        and not any(fnmatch.fnmatchcase(name, p) for p in exclude)


region_area = {}
region_cells = {}
for region, include, exclude in REGIONS:
    found = [area for name, area in cell_areas if member(name, include, exclude)]
    region_area[region] = sum(found)
    region_cells[region] = len(found)

# The logic column is shared out from the south in the order of the data
# flow, each band in proportion to its unit's cell area: sequencers at the
# PHY pins, cache beside the tags, write buffer beside its SRAMs, and the
# ports under the AHB pins.
gap = setting("REGION_GAP")
bands = ["seq", "cache", "wbuf", "ports"]
band_area = {"seq": region_area["ramseq"] + region_area["flashseq"], "wbuf": region_area["wbuf"],
             "cache": region_area["cache"], "ports": region_area["ports"]}
free_height = height - gap * (len(bands) - 1)
band_y = {}
bottom = core_y0
least = {"seq": setting("SEQ_BAND")}
for band in bands:
    top = bottom + max(least.get(band, 0), free_height * band_area[band] / sum(band_area.values()))
    band_y[band] = (snap(bottom, ROW_HEIGHT, 0.0, "nearest"), snap(top, ROW_HEIGHT, 0.0, "nearest"))
    bottom = top + gap
band_y["ports"] = (band_y["ports"][0], core_y1)


def bank_box(side):
    name, kind, x0, y0, x1, y1 = [c for c in channels if c[0] == f"{side}_1_2"][0]
    return (x0 + (halo if side == "east" else 0), y0 + halo, x1 - (halo if side == "west" else 0), y1 - halo)


# The sequencer band is split in proportion to the two units.
seq_y0, seq_y1 = band_y["seq"]
seq_split = logic_x0 + (logic_width - gap) * region_area["flashseq"] / band_area["seq"]
# A box holds its unit at the region density in the middle of its band, and
# the rest of the band stays open for the cells of no unit and the buffers.
density = setting("REGION_DENSITY")


def held_box(band, region):
    low, high = band_y[band]
    box_height = min(high - low, snap(region_area[region] / density / logic_width, ROW_HEIGHT, 0.0, "up"))
    middle = (low + high) / 2
    return (logic_x0, snap(middle - box_height / 2, ROW_HEIGHT, 0.0, "nearest"), logic_x1,
            snap(middle + box_height / 2, ROW_HEIGHT, 0.0, "nearest"))


region_boxes = {
    "ports":    [held_box("ports", "ports")],
    "cache":    [held_box("cache", "cache")],
    "wbuf":     [held_box("wbuf", "wbuf")],
    "flashseq": [(logic_x0, seq_y0, seq_split, seq_y1)],
    "ramseq":   [(seq_split + gap, seq_y0, logic_x1, seq_y1)],
    "bank0":    [bank_box("west")],
    "bank1":    [bank_box("east")],
}


def box_area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def box_centre(box):
    x0, y0, x1, y1 = box
    return (x0 + x1) / 2, (y0 + y1) / 2


# ----------------------------------------------------------------------------
#  Clock taps
# ----------------------------------------------------------------------------

# Each gate stands at the middle of its region. The bank gates sit in the
# middle of the write channel of their column, because each way SRAM has its
# port-0 clock pin on the outer core edge and its port-1 clock pin near the
# inner one.
taps = [(f"u_clocks.u_gate_{region}.*", *box_centre(region_boxes[region][0]))
        for region in ("ports", "cache", "bank0", "bank1", "wbuf", "ramseq", "flashseq")]
taps += [
    ("u_clocks.u_mux_mem.*", pin_x["clk_mem"], core_y1 - 20),
    ("u_clocks.u_mux_rck_ram.*", pin_x["rck_ram"], core_y0 + 15),
    ("u_clocks.u_mux_rck_flash.*", pin_x["rck_flash"], core_y0 + 15),
    ("u_clocks.u_mux_pclk.*", logic_x0 + 15, band_y["ports"][0] + 15),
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


lefs = env["FLOW_SRAM_LEFS"].split()
master_pins = {(way_width, way_height): macro_pins([l for l in lefs if "32x512" in l][0]),
               (small_width, small_height): macro_pins([l for l in lefs if "32x256" in l][0])}


def placed_pins(x, y, orient, w, h):
    result = []
    for px, py in master_pins[(w, h)]:
        if orient in ("MX", "R180"):
            py = h - py
        if orient in ("MY", "R180"):
            px = w - px
        result.append((x + px, y + py))
    return result


all_pins = []
for pattern, x, y, orient, w, h in macros:
    all_pins += placed_pins(x, y, orient, w, h)

channel_report = []
for name, kind, x0, y0, x1, y1 in channels:
    pins_in = sum(1 for px, py in all_pins if x0 - 1 <= px <= x1 + 1 and y0 - 1 <= py <= y1 + 1)
    if kind == "column":
        tracks = int((x1 - x0) / MET2_PITCH) + int((x1 - x0) / MET4_TRACK)
        size = x1 - x0
    else:
        tracks = int((y1 - y0) / MET1_PITCH) + int((y1 - y0) / MET3_PITCH)
        size = y1 - y0
    channel_report.append((name, kind, size, pins_in, tracks))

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
    for name, kind, x0, y0, x1, y1 in blocked_channels:
        plan.write(f"    {{{name} {kind} {round(x0, 3)} {round(y0, 3)} {round(x1, 3)} {round(y1, 3)}}}\n")
    plan.write("}\n\nset obstruction_plan {\n")
    for layer, x0, y0, x1, y1 in obstructions:
        plan.write(f"    {{{layer} {x0} {y0} {x1} {y1}}}\n")
    plan.write("}\n\nset pin_plan {\n")
    for pin, layer, x, y, side in pins:
        plan.write(f"    {{{pin} {layer} {x} {y} {side}}}\n")
    plan.write("}\n\nset tap_plan {\n")
    for pattern, x, y in taps:
        plan.write(f"    {{{pattern} {round(x, 3)} {round(y, 3)}}}\n")
    plan.write("}\n")

# The members are assigned again after any step that recreates the flops
# (the scan swap does), so the region script stands on its own.
REGION_SCRIPT = """\
# ============================================================================
#  regions.tcl    Clock-region boxes and their members
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set region_plan {
@PLAN@}

foreach {name spec} $region_plan {
    set region [$block findRegion $name]
    if {$region eq "NULL"} {
        set region [odb::dbRegion_create $block $name]
        $region setRegionType INCLUSIVE
        foreach box [dict get $spec boxes] {
            lassign $box x0 y0 x1 y1
            odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \\
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
        }
    }
    set group [$block findGroup $name]
    if {$group eq "NULL"} {
        set group [odb::dbGroup_create $region $name]
    }
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [$inst isFixed]} continue
        set cell [$inst getName]
        set inside 0
        foreach pattern [dict get $spec include] {
            if {[string match $pattern $cell]} {
                set inside 1
                break
            }
        }
        foreach pattern [dict get $spec exclude] {
            if {[string match $pattern $cell]} {
                set inside 0
                break
            }
        }
        if {$inside && [$inst getGroup] eq "NULL"} {
            $group addInst $inst
            incr count
        }
    }
    puts [format "region %-9s %6d members" $name $count]
}
"""

region_text = ""
for region, include, exclude in REGIONS:
    if region not in env["PLACE_REGIONS"].split():
        continue
    boxes = " ".join("{" + " ".join(f"{value:.2f}" for value in box) + "}" for box in region_boxes[region])
    region_text += (f"    {region} {{\n        boxes   {{{boxes}}}\n"
                    f"        include {{{' '.join(include)}}}\n        exclude {{{' '.join(exclude)}}}\n    }}\n")
with open(os.path.join(build, "regions.tcl"), "w") as script:
    script.write(REGION_SCRIPT.replace("@PLAN@", region_text))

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
print(f"logic column       {logic_width:.2f} um wide between halos")
print(f"pin pitch          north {north_pitch:.2f}, south {flash_pitch:.2f}/{ram_pitch:.2f}, "
      f"west {apb_pitch:.2f}, scan {scan_pitch:.2f} um")
print("channel            kind    size  pins  tracks")
for name, kind, size, count, tracks in channel_report:
    print(f"{name:18} {kind:6} {size:6.1f}  {count:4}  {tracks:5}")
print("region     cells  cell area (um2)  box area (um2)  density")
for region, include, exclude in REGIONS:
    area = box_area(region_boxes[region])
    print(f"{region:9s} {region_cells[region]:6d}  {region_area[region]:15.0f}  {area:14.0f}  "
          f"{region_area[region] / area:.0%}")
