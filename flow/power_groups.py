#!/usr/bin/env python3
# ============================================================================
#  power_groups.py    Workload power by group and SRAM port clocks
# ============================================================================

import argparse
import csv
import json
import math
import os
import re
import shlex
import subprocess
import sys
import textwrap
import time
import tomllib

REPORT_FIGURES = ["power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                  "macro_power_mw", "leakage_power_mw", "workload_ns", "period_clk_mem_ns"]
INSTANCE_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOSURE_MW = 0.1
SRAM_VIEW_TOLERANCE = 1e-3
REGISTER_TOLERANCE = 1e-2
TOOL_TIMEOUT_S = 1800
REGIONAL_GATE = re.compile(r"^u_clocks\.u_gate_\w+\.u_cell$")
PORT_GATE = re.compile(r"\.u_gate[01]\.u_cell$")
ROOT_MUX = re.compile(r"^u_clocks\.u_mux_\w+\.u_cell$")


class Failure(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise Failure(f"missing input {path}")
    return path


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        raise Failure(f"{where}: '{text}' is not a number")
    return value


# ----------------------------------------------------------------------------
#  Sign-off outputs
# ----------------------------------------------------------------------------

def read_report(path):
    try:
        with open(path) as text:
            figures = json.load(text).get("figures", {})
    except (OSError, ValueError) as error:
        raise Failure(f"{path} cannot be read ({error})") from None
    for name in REPORT_FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            raise Failure(f"{path} has no figure {name}")
    return {name: float(figures[name]) for name in REPORT_FIGURES}


def read_limits(path):
    try:
        with open(path, "rb") as text:
            limits = tomllib.load(text)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise Failure(f"{path} cannot be read ({error})") from None
    fixed = limits.get("power", {}).get("macro_mw")
    if not fixed:
        raise Failure(f"{path} has no [power.macro_mw] table")
    clocks = [name for clock in limits.get("timing", {}).get("clock", []) for name in clock.get("name", [])]
    if not clocks:
        raise Failure(f"{path} names no clock ([[timing.clock]])")
    return {cell: float(value) for cell, value in fixed.items()}, clocks


# The file is Tcl: names are quoted with backslashes, and it ends with the
# loop that hands the values to the timer, which holds no values itself.
ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(path) as text:
        in_tail = False
        for count, line in enumerate(text, 1):
            line = line.rstrip("\n")
            if in_tail or line.startswith("foreach "):
                in_tail = True
                if line.startswith("set "):
                    raise Failure(f"{path}:{count}: value after the closing loop: {line[:80]}")
                continue
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            match = ACTIVITY_LINE.match(line)
            if not match:
                raise Failure(f"{path}:{count}: line not understood: {line[:80]}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            density = number(match.group(2), f"{path}:{count}")
            duty = number(match.group(3), f"{path}:{count}")
            if density < 0 or not 0 <= duty <= 1:
                raise Failure(f"{path}:{count}: density {density} or duty {duty} out of range")
            activity[name] = (density, duty)
    if not activity:
        raise Failure(f"{path} holds no activity")
    return activity


def read_instances(path):
    instances = {}
    with open(path) as text:
        header = text.readline().rstrip("\n").split("\t")
        if header != INSTANCE_COLUMNS:
            raise Failure(f"{path}: header {header} is not {INSTANCE_COLUMNS}")
        for count, line in enumerate(text, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_COLUMNS):
                raise Failure(f"{path}:{count}: {len(fields)} fields, {len(INSTANCE_COLUMNS)} expected")
            values = [number(field, f"{path}:{count}") for field in fields[2:]]
            instances[fields[0]] = {"cell": fields[1], "internal": values[0], "switching": values[1],
                                    "leakage": values[2], "total": values[3]}
    if not instances:
        raise Failure(f"{path} lists no instance")
    return instances


def read_table(path, columns):
    with open(need(path)) as text:
        rows = list(csv.DictReader(text, delimiter="\t", quoting=csv.QUOTE_NONE))
    if rows and set(columns) - set(rows[0]):
        raise Failure(f"{path} lacks columns {sorted(set(columns) - set(rows[0]))}")
    return rows


# ----------------------------------------------------------------------------
#  SRAM Liberty
# ----------------------------------------------------------------------------

class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.groups = {}, []

    def find(self, kind, argument=None):
        return [group for group in self.groups
                if group.kind == kind and (argument is None or group.arguments[:1] == [argument])]


LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!&|]+|[(){}:;,]')


def parse_liberty(path):
    with open(need(path)) as text:
        source = re.sub(r"/\*.*?\*/", " ", text.read(), flags=re.S).replace("\\\n", " ")
    tokens = [token.strip('"') if token.startswith('"') else token for token in LIBERTY_TOKEN.findall(source)]
    root = Group("file", [])
    stack = [root]
    index = 0
    try:
        while index < len(tokens):
            token = tokens[index]
            if token == "}":
                stack.pop()
                index += 1
            elif tokens[index + 1] == ":":
                end = tokens.index(";", index)
                stack[-1].attributes[token] = " ".join(tokens[index + 2:end])
                index = end + 1
            elif tokens[index + 1] == "(":
                end = tokens.index(")", index)
                arguments = [item for item in tokens[index + 2:end] if item != ","]
                if tokens[end + 1] == "{":
                    group = Group(token, arguments)
                    stack[-1].groups.append(group)
                    stack.append(group)
                    index = end + 2
                else:
                    stack[-1].attributes[token] = arguments
                    index = end + 2 if tokens[end + 1] == ";" else end + 1
            else:
                raise IndexError
    except (IndexError, ValueError):
        raise Failure(f"{path}: Liberty syntax not understood near token {index}") from None
    libraries = root.find("library")
    if len(libraries) != 1:
        raise Failure(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def sram_views(paths):
    """Energy per clock edge of each port, selected and not, in J, and the
    clock pin's capacitance in F, for every cell of the SRAM views."""
    views = {}
    for path in paths:
        library = parse_liberty(path)
        volts = re.fullmatch(r"1(m?)V", library.attributes.get("voltage_unit", ""))
        load = library.attributes.get("capacitive_load_unit", [])
        farads = {"pf": 1e-12, "ff": 1e-15}.get(load[1].lower() if len(load) == 2 else "")
        if not volts or not farads:
            raise Failure(f"{path}: voltage or capacitance unit not understood")
        volt = 1e-3 if volts.group(1) else 1.0
        energy = farads * number(load[0], path) * volt ** 2
        supply = number(library.attributes.get("nom_voltage", ""), f"{path} nom_voltage") * volt
        for cell in library.find("cell"):
            ports = {}
            for port in (0, 1):
                pins = cell.find("pin", f"clk{port}")
                if len(pins) != 1:
                    raise Failure(f"{path}: {cell.arguments[0]} has no pin clk{port}")
                selected, idle = [], []
                for power in pins[0].find("internal_power"):
                    edge = []
                    for kind in ("rise_power", "fall_power"):
                        tables = power.find(kind)
                        values = tables[0].attributes.get("values", []) if tables else []
                        if len(tables) != 1 or len(values) != 1 or "," in values[0]:
                            raise Failure(f"{path}: {cell.arguments[0]} clk{port} {kind} is not one value")
                        edge.append(number(values[0], path) * energy)
                    when = power.attributes.get("when", "")
                    if f"!csb{port}" in when.replace(" ", ""):
                        selected.append(sum(edge) / 2)
                    elif f"csb{port}" in when:
                        idle.append(sum(edge) / 2)
                    else:
                        selected.append(sum(edge) / 2)
                        idle.append(sum(edge) / 2)
                if not selected or not idle:
                    raise Failure(f"{path}: {cell.arguments[0]} clk{port} has no internal power")
                capacitance = number(pins[0].attributes.get("capacitance", ""), f"{path} clk{port}") * farads
                ports[port] = {"selected": max(selected), "idle": max(idle), "capacitance": capacitance}
            views[cell.arguments[0]] = {"ports": ports, "supply": supply}
    if not views:
        raise Failure("no SRAM views given (SRAM_LIBS)")
    return views


# ----------------------------------------------------------------------------
#  Layout tool
# ----------------------------------------------------------------------------

def run_layout(command, folder, out, activity, clocks, instances):
    with open(os.path.join(out, "activity.tsv"), "w") as text:
        for name, (density, duty) in activity.items():
            text.write(f"{name}\t{density!r}\t{duty!r}\n")
    environment = dict(os.environ)
    for name in ("POWER_LIB", "SRAM_LIBS", "TECH_LEF", "SC_LEF", "SRAM_LEFS"):
        if not environment.get(name):
            raise Failure(f"environment variable {name} is not set")
    environment.update({
        "POWER_WORK": out,
        "POWER_ODB": os.path.join(folder, "layout", "final.odb"),
        "POWER_DEF": os.path.join(folder, "layout", "final.def"),
        "POWER_SPEF": os.path.join(folder, "parasitics", "tt_025C_1v80.spef"),
        "POWER_ACTIVITY": os.path.join(out, "activity.tsv"),
        "POWER_CLOCK_PORTS": " ".join(clocks),
        "POWER_THREADS": environment.get("POWER_THREADS", "4"),
    })
    for name in ("clock_cells.tsv", "clock_stray.tsv", "registers.tsv", "power_groups.log"):
        if os.path.exists(os.path.join(out, name)):
            os.remove(os.path.join(out, name))
    log = os.path.join(out, "power_groups.log")
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_groups.tcl")
    try:
        result = subprocess.run(shlex.split(command) + ["-log", log, script], env=environment,
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=TOOL_TIMEOUT_S)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise Failure(f"layout tool did not run ({error})") from None
    try:
        with open(log) as text:
            lines = text.read().splitlines()
    except OSError:
        lines = []
    if result.returncode != 0 or "POWER finished" not in lines:
        raise Failure(f"layout tool exited with {result.returncode} before the end, see {log}")
    unmatched = [line for line in lines if line.startswith("POWER pins without activity")]
    if not unmatched or unmatched[0].split()[-1] != "0":
        raise Failure(f"{unmatched[0] if unmatched else 'no pin count'} in {log}")
    counted = [line.split()[-1] for line in lines if line.startswith("POWER instances ")]
    if counted != [str(instances)]:
        raise Failure(f"the layout holds {counted[0] if counted else 'no'} instances, instances.tsv {instances}")
    layout = [line.split(" ", 3)[3] for line in lines if line.startswith("POWER layout from ")]
    return layout[0] if layout else "an unnamed layout"


# ----------------------------------------------------------------------------
#  Tables
# ----------------------------------------------------------------------------

def rst_table(header, body, right=()):
    widths = [max(len(str(row[index])) for row in [header] + body) for index in range(len(header))]
    rule = " ".join("=" * width for width in widths)

    def line(row):
        cells = [f"{cell:>{width}}" if index in right else f"{cell:<{width}}"
                 for index, (cell, width) in enumerate(zip(row, widths))]
        return " ".join(cells).rstrip()

    return [rule, line(header), rule] + [line(row) for row in body] + [rule]


def fill(text):
    return textwrap.fill(text, 78)


def mw(watts):
    return f"{watts * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="the sign-off command's output folder after a whole run")
    parser.add_argument("limits", help="the limits TOML with [power.macro_mw]")
    parser.add_argument("out", help="folder for the tables")
    parser.add_argument("--layout-command", default="",
                        help="command that runs a Tcl script in the layout tool, taking -log FILE SCRIPT")
    parser.add_argument("--cells", help="folder with clock_cells.tsv and registers.tsv of an earlier "
                                        "run of the layout tool, which is then not run")
    parser.add_argument("--run", default="", help="the run that made the sign-off folder, named in the tables")
    arguments = parser.parse_args()
    started = time.time()

    # Inputs
    folder = arguments.signoff
    for part in (("layout", "final.odb"), ("parasitics", "tt_025C_1v80.spef")):
        need(os.path.join(folder, *part))
    report = read_report(need(os.path.join(folder, "report.json")))
    fixed_mw, clocks = read_limits(need(arguments.limits))
    activity = read_activity(need(os.path.join(folder, "activity", "activity.tcl")))
    instances = read_instances(need(os.path.join(folder, "power", "instances.tsv")))
    views = sram_views(os.environ.get("SRAM_LIBS", "").split())
    os.makedirs(arguments.out, exist_ok=True)

    if arguments.cells:
        cells_folder, layout = arguments.cells, "the layout of an earlier session"
    elif arguments.layout_command:
        cells_folder = arguments.out
        layout = run_layout(arguments.layout_command, folder, arguments.out, activity, clocks, len(instances))
    else:
        raise Failure("give --layout-command or --cells")
    network = read_table(os.path.join(cells_folder, "clock_cells.tsv"), ["instance", "cell", "clock_gate"])
    registers = read_table(os.path.join(cells_folder, "registers.tsv"),
                           ["instance", "cell", "clock_pin", "internal_w", "switching_w", "clock_pin_w"])
    stray = read_table(os.path.join(cells_folder, "clock_stray.tsv"), ["pin", "cell"])
    for row in network + registers:
        if row["instance"] not in instances:
            raise Failure(f"{row['instance']} of the layout is not in instances.tsv")

    # SRAM clock pins
    macros = {name: entry for name, entry in instances.items() if entry["cell"] in views}
    if not macros:
        raise Failure("instances.tsv holds no SRAM of the given views")
    frequency = 1e9 / report["period_clk_mem_ns"]
    ports = []
    for name in sorted(macros):
        view = views[macros[name]["cell"]]
        pins_w = 0.0
        for port in (0, 1):
            energy = view["ports"][port]
            keys = [f"{name}.clk{port}", f"{name}.csb{port}"]
            for key in keys:
                if key not in activity:
                    raise Failure(f"activity.tcl has no value for {key}")
            edges = activity[keys[0]][0]
            access = 1.0 - activity[keys[1]][1]
            now = edges * (energy["selected"] * access + energy["idle"] * (1.0 - access))
            expected = energy["selected"] * 2 * frequency * access
            ports.append({"macro": name, "cell": macros[name]["cell"], "port": port, "edges": edges,
                          "access": access, "now": now, "expected": expected,
                          "capacitance": energy["capacitance"], "supply": view["supply"]})
            pins_w += now
        internal = macros[name]["internal"]
        if abs(internal - pins_w) > SRAM_VIEW_TOLERANCE * max(pins_w, 1e-12):
            raise Failure(f"{name}: internal power {mw(internal)} mW is not its clock pins' "
                          f"{mw(pins_w)} mW from the views and activity")
    for cell in {entry["cell"] for entry in macros.values()}:
        if cell not in fixed_mw:
            raise Failure(f"{arguments.limits} gives no [power.macro_mw] figure for {cell}")
    fixed_w = sum(fixed_mw[entry["cell"]] for entry in macros.values()) * 1e-3

    # Clock network
    def dynamic(names):
        return sum(instances[name]["internal"] + instances[name]["switching"] for name in names)

    kinds = {"muxes": [], "regional": [], "port": [], "gates": [], "buffers": []}
    for row in network:
        name, gate = row["instance"], row["clock_gate"] == "1"
        if gate and REGIONAL_GATE.match(name):
            kinds["regional"].append(name)
        elif gate and PORT_GATE.search(name):
            kinds["port"].append(name)
        elif gate:
            kinds["gates"].append(name)
        elif ROOT_MUX.match(name):
            kinds["muxes"].append(name)
        else:
            kinds["buffers"].append(name)

    # Registers
    register_names = [row["instance"] for row in registers]
    unclocked = [row["instance"] for row in registers if not row["clock_pin"]]
    if unclocked:
        raise Failure(f"{len(unclocked)} registers have no clock pin ({unclocked[0]} first)")
    clock_pins_w = sum(number(row["clock_pin_w"], "registers.tsv") for row in registers)
    session_w = sum(number(row["internal_w"], "registers.tsv") for row in registers)
    signoff_w = sum(instances[name]["internal"] for name in register_names)
    if abs(session_w - signoff_w) > REGISTER_TOLERANCE * max(signoff_w, 1e-12):
        raise Failure(f"register internal power of the layout session {mw(session_w)} mW is not "
                      f"sign-off's {mw(signoff_w)} mW")
    registers_w = dynamic(register_names)

    # Groups
    claimed = set(macros) | {row["instance"] for row in network} | set(register_names)
    other_names = [name for name in instances if name not in claimed]
    sram_switching_w = sum(entry["switching"] for entry in macros.values())
    groups = [
        ("SRAM clock pins, energy of the views", len(macros), sum(entry["internal"] for entry in macros.values())),
        ("SRAM fixed figure of the limits", len(macros), fixed_w),
        ("Clock network", len(network), dynamic(row["instance"] for row in network)),
        ("  root muxes", len(kinds["muxes"]), dynamic(kinds["muxes"])),
        ("  regional gates", len(kinds["regional"]), dynamic(kinds["regional"])),
        ("  SRAM port gates", len(kinds["port"]), dynamic(kinds["port"])),
        ("  other clock gates", len(kinds["gates"]), dynamic(kinds["gates"])),
        ("  buffers, inverters, delay cells", len(kinds["buffers"]), dynamic(kinds["buffers"])),
        ("Register clock pins", len(registers), clock_pins_w),
        ("Other register power", len(registers), registers_w - clock_pins_w),
        ("Other logic", len(other_names), dynamic(other_names) + sram_switching_w),
        ("Leakage", len(instances), sum(entry["leakage"] for entry in instances.values())),
    ]
    if not kinds["gates"]:
        groups = [group for group in groups if group[0] != "  other clock gates"]
    total_w = sum(watts for label, _, watts in groups if not label.startswith(" "))
    residual_mw = round(report["power_mw"] - total_w * 1e3, 4) + 0.0
    if abs(residual_mw) > CLOSURE_MW:
        raise Failure(f"groups sum to {total_w * 1e3:.3f} mW, {residual_mw:+.3f} mW from power_mw "
                      f"{report['power_mw']:.3f} mW (limit {CLOSURE_MW} mW)")

    # Port gates of the expected design
    regional = [name for name in kinds["regional"] if instances[name]["cell"].endswith("sdlclkp_4")]
    if not regional:
        raise Failure("no regional sdlclkp_4 gate to scale the port gates from")
    gate_internal_w = sum(instances[name]["internal"] for name in regional) / len(regional)
    gate_switching_w = sum(0.5 * port["capacitance"] * port["supply"] ** 2 * 2 * frequency * port["access"]
                           for port in ports)
    gates_w = gate_internal_w * len(ports) + gate_switching_w
    now_w = sum(port["now"] for port in ports)
    expected_w = sum(port["expected"] for port in ports)
    saving_w = now_w - expected_w

    # Output
    try:
        checkout = subprocess.run(["git", "describe", "--always", "--dirty"], capture_output=True, text=True,
                                  check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        checkout = "unknown"
    run = f"run {arguments.run}" if arguments.run else "an unnamed run"
    stamp = [f".. Generated by flow/power_groups.py from {os.path.abspath(folder)} ({run}), "
             f"checkout {checkout}.", ""]
    workload_us = report["workload_ns"] / 1e3

    body = [[label, str(count), mw(watts), f"{100 * watts / total_w:.1f}"] for label, count, watts in groups]
    body += [["Sum of the groups", "", mw(total_w), "100.0"],
             ["Sign-off power_mw", "", f"{report['power_mw']:.3f}", ""],
             ["Residual", "", f"{residual_mw:+.4f}", ""]]
    first = stamp + [fill(
        f"The workload power of {run} ({workload_us:.1f} us of workload, typical corner) is broken down "
        "by group below, in mW. The indented rows are parts of the clock network."), ""]
    first += rst_table(["Group", "Cells", "Power", "Share %"], body, right=(1, 2, 3))
    first += ["", fill(
        "The clock network holds every cell reached from a clock port before a register or SRAM clock "
        "pin, with the internal power of the cells and the switching of the nets that they drive, wire "
        "and sink pins included. The register clock pins are the internal power of each register "
        "computed again by the timer with its data, scan, reset and output pins held at their duty "
        "without transitions, so that the clock pin alone switches. Other logic includes the switching "
        f"of the SRAM data outputs ({mw(sram_switching_w)} mW). The layout was read from {layout}.")]
    if stray:
        first += ["", fill(f"A clock reaches {len(stray)} data or enable pins ({stray[0]['pin']} first), "
                           "whose cells are counted as other logic.")]
    first += ["", fill(
        f"Sign-off's own split is {report['clock_power_mw']:.3f} mW of clock, "
        f"{report['sequential_power_mw']:.3f} mW of sequential, {report['combinational_power_mw']:.3f} "
        f"mW of combinational and {report['macro_power_mw']:.3f} mW of macro power, with "
        f"{report['leakage_power_mw']:.3f} mW of leakage.")]

    body = []
    for port in ports:
        shape = re.search(r"(\d+)x(\d+)_\d+$", port["cell"])
        body.append([re.sub(r"\.u_macro$", "", port["macro"]),
                     f"{shape.group(2)}x{shape.group(1)}" if shape else port["cell"], str(port["port"]),
                     f"{port['edges'] / 1e6:.2f}", f"{100 * port['access']:.2f}", mw(port["now"]),
                     mw(port["expected"]), mw(port["now"] - port["expected"])])
    body.append(["Total", "", "", "", "", mw(now_w), mw(expected_w), mw(saving_w)])
    second = stamp + [fill(
        f"The SRAM clock pins of {run} are listed below by macro and port. Edges are counted at clk0 or "
        "clk1 in millions a second, and the access rate is the share of clk_mem cycles "
        f"({frequency / 1e6:.0f} MHz) with the port's select low. The expected power is that of the "
        "port clocked only in the cycles in which it is selected, two edges a cycle."), ""]
    second += rst_table(["Macro", "Words", "Port", "Edges M/s", "Access %", "Now mW", "Expected mW",
                         "Saving mW"], body, right=(3, 4, 5, 6, 7))
    used = sorted({entry["cell"] for entry in macros.values()})
    second += ["", fill("The energy of an edge is read from the SRAM views: "
                        + ", ".join(f"{views[cell]['ports'][0]['selected'] * 1e12:.3f} pJ for {cell}"
                                    for cell in used) + ".")]

    expected_total_mw = report["power_mw"] - saving_w * 1e3
    third = stamp + [fill(
        f"The expected workload power of {run} with every SRAM port clocked only when selected is "
        "summarized below."), ""]
    third += rst_table(["Quantity", "mW"], [
        ["power_mw now", f"{report['power_mw']:.3f}"],
        ["Expected saving at the SRAM clock pins", mw(saving_w)],
        ["Expected power_mw before the port gates", f"{expected_total_mw:.3f}"],
        [f"Estimated cost of the {len(ports)} port gates", mw(gates_w)],
        ["Expected power_mw with the port gates", f"{expected_total_mw + gates_w * 1e3:.3f}"],
    ], right=(1,))
    third += ["", fill(
        "A port gate is taken to cost the mean internal power of the regional sdlclkp_4 gates "
        f"({len(regional)} gates, {gate_internal_w * 1e6:.2f} uW), because its clock input runs in every "
        "cycle, and the switching of one SRAM clock pin "
        f"({ports[0]['capacitance'] * 1e15:.2f} fF) in the port's selected cycles only "
        f"({gate_switching_w * 1e3:.3f} mW for all ports). The short wire from the gate to the pin "
        "is left out.")]

    for name, lines in (("power_groups.rst", first), ("sram_clock_pins.rst", second),
                        ("sram_gating.rst", third)):
        with open(os.path.join(arguments.out, name), "w") as text:
            text.write("\n".join(lines) + "\n")
        print("\n".join(lines[2:]) + "\n")
    print(f"power_groups: residual {residual_mw:+.4f} mW, {time.time() - started:.1f} s, "
          f"tables in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"power_groups: {error}", file=sys.stderr)
        sys.exit(1)
