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
corridor = setting("CENTRE_CORRIDOR")
min_width = 2 * way_width + 2 * small_width + 2 * channel + corridor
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
# The small SRAMs stand at the sides of the centre column, one channel from
# the bank columns, so that the corridor between them carries the vertical
# wires between the ports in the north and the cache, write buffer and
# sequencers below. Three 60 um gaps overflowed global routing by 41,000
# tracks.
left_x = snap(centre_x0 + channel, SITE_WIDTH, core_x0, "nearest")
right_x = snap(centre_x1 - channel - small_width, SITE_WIDTH, core_x0, "nearest")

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
#  Placement regions
# ----------------------------------------------------------------------------

# Each clock region's flops are kept in boxes near its tap. Members are found
# by instance name. The combinational cells of the flat netlist carry no
# module name, so they stay free and follow their flops.
FIFO_WRITE_SIDE = ["storage*", "beat_*", "wr_*", "u_sync_rd_pointer.*", "overflow_toggle$*"]

REGIONS = [
    ("ports",    ["u_port_*", "u_remap_*", "u_regs.*", "u_write_arb.*", "u_clocks.u_rst_mem.*"],
                 ["u_regs.u_shim.*"]),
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
region_flops = {}
for region, include, exclude in REGIONS:
    found = [area for name, area in flop_areas if member(name, include, exclude)]
    region_area[region] = sum(found)
    region_flops[region] = len(found)

# A box holds its flops at REGION_DENSITY, which leaves the rest of the box
# to their logic, the tree and repair buffers.
density = setting("REGION_DENSITY")
gap = setting("REGION_GAP")
tag_top = tag_y + small_height
wbuf_top = wbuf_y + small_height
inner_x0 = centre_x0 + halo
inner_x1 = centre_x1 - halo


def height_for(region, width, least):
    return max(least, snap(region_area[region] / density / width, ROW_HEIGHT, 0.0, "up"))


# Cache control fills the corridor between the tag SRAMs, at their address
# pins, and a strip above them. The ports and remappers hold the north edge.
slot_x0 = left_x + small_width + halo
slot_x1 = right_x - halo
slot_area = (slot_x1 - slot_x0) * (tag_top - tag_y + 2 * halo)
ports_height = height_for("ports", inner_x1 - inner_x0, 80)
cache_height = max(40, snap((region_area["cache"] / density - slot_area) / (inner_x1 - inner_x0),
                            ROW_HEIGHT, 0.0, "up"))
north_room = core_y1 - (tag_top + halo)
if ports_height + cache_height + gap > north_room:
    sys.exit(f"ports and cache boxes need {ports_height + cache_height + gap:.0f} um of {north_room:.0f}")
cache_y0 = tag_top + halo
cache_y1 = cache_y0 + cache_height
ports_y0 = core_y1 - ports_height

# Middle band: write-buffer entries and CAM above the write-buffer SRAMs
wbuf_width = (right_x + small_width) - left_x
wbuf_height = height_for("wbuf", wbuf_width, 100)
wbuf_y0 = wbuf_top + halo
if wbuf_y0 + wbuf_height > tag_y - halo - gap:
    sys.exit(f"write-buffer box needs {wbuf_height:.0f} um above its SRAMs")

# Way registers along the inner edge of each bank column, between the read channels
bank_y0 = column[0] + way_height
bank_y1 = min(column[3], tag_top)

# Sequencers at the south edge, flash west and RAM east of the centre
south_height = max(height_for("ramseq", centre_mid - gap - inner_x0, 60),
                   height_for("flashseq", centre_mid - gap - inner_x0, 60))
if core_y0 + south_height > wbuf_y - halo:
    sys.exit("sequencer boxes reach the write-buffer SRAMs")

region_boxes = {
    "ports":    [(inner_x0, ports_y0, inner_x1, core_y1)],
    "cache":    [(inner_x0, cache_y0, inner_x1, cache_y1), (slot_x0, tag_y - halo, slot_x1, cache_y0)],
    "bank0":    [(inner_x0, bank_y0, left_x - halo, bank_y1)],
    "bank1":    [(right_x + small_width + halo, bank_y0, inner_x1, bank_y1)],
    "wbuf":     [(left_x, wbuf_y0, left_x + wbuf_width, wbuf_y0 + wbuf_height)],
    "ramseq":   [(centre_mid + gap / 2, core_y0, inner_x1, core_y0 + south_height)],
    "flashseq": [(inner_x0, core_y0, centre_mid - gap / 2, core_y0 + south_height)],
}


def box_area(boxes):
    return sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in boxes)


def box_centre(box):
    x0, y0, x1, y1 = box
    return (x0 + x1) / 2, (y0 + y1) / 2


# ----------------------------------------------------------------------------
#  Clock taps
# ----------------------------------------------------------------------------

# Each gate stands at the middle of its region's main box, except the cache
# gate, which sits at the mouth of the corridor between the tag SRAMs. The
# bank gates sit in the middle of the APB channel of their column, because
# each way SRAM has its clk0 pin on the outer core edge and its clk1 pin on
# the inner one, and a gate at the inner edge made the bank trees the
# slowest of all.
channel_middle = {name: ((x0 + x1) / 2, (y0 + y1) / 2) for name, kind, x0, y0, x1, y1 in channels}
taps = [
    ("u_clocks.u_gate_ports.*", *box_centre(region_boxes["ports"][0])),
    ("u_clocks.u_gate_cache.*", centre_mid, cache_y0 + 10),
    ("u_clocks.u_gate_bank0.*", *channel_middle["west_1_2"]),
    ("u_clocks.u_gate_bank1.*", *channel_middle["east_1_2"]),
    ("u_clocks.u_gate_wbuf.*", *box_centre(region_boxes["wbuf"][0])),
    ("u_clocks.u_gate_ramseq.*", *box_centre(region_boxes["ramseq"][0])),
    ("u_clocks.u_gate_flashseq.*", *box_centre(region_boxes["flashseq"][0])),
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
print(f"pin pitch          north {north_pitch:.2f}, south {flash_pitch:.2f}/{ram_pitch:.2f}, west {west_pitch:.2f} um")
print("channel            kind   height  nets  tracks (met1+met3)")
for name, kind, size, nets, tracks in channel_report:
    print(f"{name:18} {kind:6} {size:6.1f}  {nets:4}  {tracks:5}  {nets / tracks:.0%}")
print("region     flops  flop area (um2)  box area (um2)  flop density")
for region, include, exclude in REGIONS:
    area = box_area(region_boxes[region])
    print(f"{region:9s} {region_flops[region]:6d}  {region_area[region]:15.0f}  {area:14.0f}  "
          f"{region_area[region] / area:.0%}")
