#!/usr/bin/env python3
# ============================================================================
#  enable_survey.py    Register enables and the power that gating saves
# ============================================================================

import argparse
import collections
import os
import re
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.realpath(__file__)))
from power_groups import (Failure, checkout, checkout_path, fill, header, need, number, parse_liberty,
                          read_activity, read_instances, read_table, rst_table)

MAX_VARIABLES = 12
FEEDBACK_LEVELS = 3
WIDE_LEVELS = 3
CLOCK = "clk_mem"
REGIONS = ["ports", "cache", "bank0", "bank1", "wbuf", "ramseq", "flashseq", "free"]
REGIONAL_GATE = re.compile(r"^u_clocks\.u_gate_(\w+)\.u_cell$")
ROOT_MUX = re.compile(r"^u_clocks\.u_mux_\w+\.u_cell$")
RECORD_GATE = re.compile(r"^behind the clock gate (\S+)$")
REGISTER_COLUMNS = ["instance", "cell", "clock_pin", "internal_w", "switching_w", "clock_pin_w"]


# ----------------------------------------------------------------------------
#  Liberty
# ----------------------------------------------------------------------------

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text, where):
    """A Liberty function as a tree of ("var", pin), ("const", bit),
    ("not", a), ("and", a, b), ("or", a, b) and ("xor", a, b)."""
    tokens = [match.groups() for match in FUNCTION_TOKEN.finditer(text) if any(match.groups())]
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        name, bit, symbol = take() if position < len(tokens) else (None, None, None)
        if name:
            node = ("var", name)
        elif bit:
            node = ("const", int(bit))
        elif symbol == "!":
            node = ("not", primary())
        elif symbol == "(":
            node = either()
            if take()[2] != ")":
                raise Failure(f"{where}: function '{text}' not understood")
        else:
            raise Failure(f"{where}: function '{text}' not understood")
        while peek()[2] == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek()[2] == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek()[2] in ("&", "*") or peek()[0] or peek()[1] or peek()[2] in ("!", "("):
            if peek()[2] in ("&", "*"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek()[2] in ("|", "+"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise Failure(f"{where}: function '{text}' not understood")
    return tree


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.functions = {}
        self.next_state = None
        self.is_gate = False
        self.is_latch = False


def read_cells(paths):
    cells = {}
    for path in paths:
        library = parse_liberty(need(path))
        load = library.attributes.get("capacitive_load_unit", [])
        farads = {"pf": 1e-12, "ff": 1e-15}.get(load[1].lower() if len(load) == 2 else "")
        if not farads:
            raise Failure(f"{path}: capacitance unit not understood")
        scale = farads * number(load[0], path)
        for group in library.find("cell"):
            cell = Cell(group.arguments[0])
            cell.is_gate = "clock_gating_integrated_cell" in group.attributes
            pins = [(pin.arguments[0], pin, group) for pin in group.find("pin")]
            for bus in group.find("bus"):
                pins += [(bus.arguments[0], bus, bus)]
            for name, pin, owner in pins:
                direction = pin.attributes.get("direction") or owner.attributes.get("direction", "")
                capacitance = pin.attributes.get("capacitance")
                cell.pins[name] = {"direction": direction,
                                   "capacitance": number(capacitance, f"{path} {cell.name}.{name}") * scale
                                   if capacitance is not None else None,
                                   "clock": pin.attributes.get("clock") == "true"}
                if direction == "output" and "function" in pin.attributes and not cell.is_gate:
                    cell.functions[name] = parse_function(pin.attributes["function"], f"{path} {cell.name}")
            flops = group.find("ff")
            if flops:
                cell.next_state = parse_function(flops[0].attributes.get("next_state", ""), f"{path} {cell.name}")
            cell.is_latch = bool(group.find("latch"))
            cells[cell.name] = cell
    return cells


def buffer_of(cell):
    if cell is None or cell.next_state or cell.is_latch or len(cell.functions) != 1:
        return None
    inputs = [name for name, pin in cell.pins.items() if pin["direction"] == "input"]
    function = next(iter(cell.functions.values()))
    if len(inputs) != 1:
        return None
    if function == ("var", inputs[0]):
        return inputs[0], False
    if function == ("not", ("var", inputs[0])):
        return inputs[0], True
    return None


# ----------------------------------------------------------------------------
#  Verilog netlist
# ----------------------------------------------------------------------------

KEYWORDS = {"assign", "reg", "always", "initial", "parameter", "localparam", "generate", "supply0", "supply1",
            "tri", "function", "task", "specify", "defparam", "module"}
VERILOG_TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self):
        self.ports = {}
        self.instances = {}
        self.drivers = {}
        self.loads = collections.defaultdict(list)


def read_netlist(path, cells):
    with open(need(path)) as text:
        source = text.read()
    source = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: "\n" * match.group(0).count("\n"), source, flags=re.S)
    tokens = [(match.lastindex, match.group(match.lastindex), match.start())
              for match in VERILOG_TOKEN.finditer(source)]
    tokens.append((0, "end of file", len(source)))
    netlist = Netlist()
    index = 0

    def fail(position, what):
        line = source.count("\n", 0, position) + 1
        raise Failure(f"{path}:{line}: {what}")

    def upcoming():
        return tokens[index][1]

    def take(kind=None, value=None):
        nonlocal index
        token = tokens[index]
        if token[0] == 0 or (kind and token[0] != kind) or (value and token[1] != value):
            fail(token[2], f"'{token[1]}' not understood")
        index += 1
        return token

    def name():
        token = take()
        if token[0] not in (1, 2):
            fail(token[2], f"'{token[1]}' is not a name")
        return token[1]

    def net():
        if tokens[index][0] == 3:
            take()
            return None
        bit = name()
        if upcoming() == "[":
            take()
            bit += f"[{take(3)[1]}]"
            take(4, "]")
        return bit

    def connection():
        if upcoming() == ")":
            return []
        if upcoming() != "{":
            return [net()]
        take()
        nets = [net()]
        while upcoming() == ",":
            take()
            nets.append(net())
        take(4, "}")
        return nets

    take(2, "module")
    name()
    while take()[1] != ";":
        pass
    while True:
        start = take()
        word = start[1]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            low = high = None
            if upcoming() == "[":
                take()
                high = int(take(3)[1])
                take(4, ":")
                low = int(take(3)[1])
                take(4, "]")
            while True:
                item = name()
                bits = [item] if high is None else [f"{item}[{bit}]" for bit in range(min(low, high),
                                                                                       max(low, high) + 1)]
                if word != "wire":
                    for bit in bits:
                        netlist.ports[bit] = word
                if take()[1] == ";":
                    break
            continue
        if start[0] not in (1, 2) or word in KEYWORDS:
            fail(start[2], f"'{word}' not understood")
        instance = name()
        take(4, "(")
        pins = {}
        while upcoming() != ")":
            take(4, ".")
            pin = name()
            take(4, "(")
            nets = connection()
            take(4, ")")
            if len(nets) == 1:
                pins[pin] = nets[0]
            else:
                for position, bit in enumerate(nets):
                    pins[f"{pin}[{len(nets) - 1 - position}]"] = bit
            if upcoming() == ",":
                take()
        take(4, ")")
        take(4, ";")
        netlist.instances[instance] = (word, pins)
    if tokens[index][0] != 0:
        fail(tokens[index][2], "text after endmodule")

    for instance, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            if pins:
                raise Failure(f"{path}: {instance} is a {master}, which no Liberty view describes")
            continue
        for pin, bit in pins.items():
            if bit is None:
                continue
            view = cell.pins.get(pin) or cell.pins.get(pin.split("[")[0])
            if view is None:
                raise Failure(f"{path}: {instance} connects {pin}, which {master} does not have")
            if view["direction"] == "output":
                if bit in netlist.drivers:
                    raise Failure(f"{path}: net {bit} has two drivers ({netlist.drivers[bit][0]}, {instance})")
                netlist.drivers[bit] = (instance, pin)
            elif view["direction"] == "input":
                netlist.loads[bit].append((instance, pin))
    return netlist


# ----------------------------------------------------------------------------
#  Enables
# ----------------------------------------------------------------------------

def root(netlist, cells, bit):
    """The net behind any chain of buffers and inverters, and whether the
    chain inverts."""
    inverted = False
    seen = set()
    while bit in netlist.drivers and bit not in seen:
        seen.add(bit)
        instance, _ = netlist.drivers[bit]
        master, pins = netlist.instances[instance]
        through = buffer_of(cells.get(master))
        if through is None or pins.get(through[0]) is None:
            break
        bit = pins[through[0]]
        inverted ^= through[1]
    return bit, inverted


def leaf(netlist, cells, bit):
    bit, inverted = root(netlist, cells, bit)
    node = ("net", bit)
    return ("not", node) if inverted else node


def cone(netlist, cells, bit, own, levels, wide):
    """The function of a net over the nets that feed it, opened through
    buffers and inverters, through cells whose inputs reach the register's
    own output, up to a number of levels, and through every cell of the
    first wide levels."""
    base, inverted = root(netlist, cells, bit)
    node = ("net", base)
    driver = netlist.drivers.get(base)
    if driver and levels > 0 and base != own:
        master, pins = netlist.instances[driver[0]]
        cell = cells.get(master)
        function = cell.functions.get(driver[1]) if cell and not cell.next_state else None
        if function is not None:
            inputs = {pin: leaf(netlist, cells, pins[pin]) for pin in cell.pins
                      if cell.pins[pin]["direction"] == "input" and pins.get(pin)}
            if wide > 0 or any(own in nets_of(item) for item in inputs.values()):
                inputs = {pin: cone(netlist, cells, pins[pin], own, levels - 1, wide - 1) for pin in inputs}
                node = ("cell", function, inputs)
    return ("not", node) if inverted else node


def nets_of(node):
    if node[0] == "net":
        return {node[1]}
    if node[0] == "cell":
        return set().union(*(nets_of(item) for item in node[2].values())) if node[2] else set()
    return nets_of(node[1])


def evaluate(node, masks, full):
    kind = node[0]
    if kind == "net":
        return masks[node[1]]
    if kind == "not":
        return full ^ evaluate(node[1], masks, full)
    return apply(node[1], {pin: evaluate(item, masks, full) for pin, item in node[2].items()}, full)


def apply(function, values, full):
    kind = function[0]
    if kind == "var":
        if function[1] not in values:
            raise KeyError(function[1])
        return values[function[1]]
    if kind == "const":
        return full if function[1] else 0
    if kind == "not":
        return full ^ apply(function[1], values, full)
    left, right = apply(function[1], values, full), apply(function[2], values, full)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def classify(netlist, cells, register):
    """How a register's D input treats its own Q: ('enable', nets) with every
    net that alone, at one level, makes D equal Q, ('several', terms) with
    the terms of a load condition that no one net covers, ('no feedback',),
    ('never holds',), or ('unclassified', reason). Wider cones hide fewer
    relations between their nets, so the widest cone within the limit
    decides, and the nets found in every cone are kept."""
    master, pins = netlist.instances[register]
    cell = cells[master]
    if cell.next_state != ("var", "D") or not pins.get("D") or not pins.get("Q"):
        return ("unclassified", f"{master} is not a plain D flop")
    enables, several, last = {}, None, None
    for wide in range(1, WIDE_LEVELS + 1):
        function = cone(netlist, cells, pins["D"], pins["Q"], FEEDBACK_LEVELS, wide)
        variables = sorted(nets_of(function))
        if len(variables) > MAX_VARIABLES:
            break
        last = table_of(function, variables, pins["Q"])
        if last[0] == "enable":
            for variable, level, exact in last[1]:
                enables[variable, level] = enables.get((variable, level), False) or exact
        elif last[0] == "several":
            several = several or last
    if enables:
        return ("enable", [(variable, level, exact) for (variable, level), exact in sorted(enables.items())])
    if last is None:
        return ("unclassified", f"more than {MAX_VARIABLES} nets in the cone")
    if last[0] != "several":
        return last
    others, minterms = several[1:]
    terms = [{variable: value >> index & 1 for index, variable in enumerate(others) if not free >> index & 1}
             for value, free in cover(minterms, len(others))]
    return ("several", terms)


def table_of(function, variables, own):
    if own not in variables:
        return ("no feedback",)
    size = 1 << len(variables)
    full = (1 << size) - 1
    masks = {}
    for position, variable in enumerate(variables):
        half = 1 << position
        pattern = ((1 << half) - 1) << half
        masks[variable] = pattern * (full // ((1 << 2 * half) - 1))
    try:
        value = evaluate(function, masks, full)
    except KeyError as error:
        return ("unclassified", f"pin {error} missing in the cone")

    # Positions with Q low, paired with Q high one step further
    step = 1 << variables.index(own)
    low = full ^ masks[own]
    held = low & ~value & (value >> step)
    loaded = low & ~held
    if not held:
        return ("never holds",)
    if not loaded:
        return ("unclassified", "never loads")

    # A net at one level that alone makes the register hold can gate it,
    # even where the register also holds in some other cycles.
    enables = []
    for variable in variables:
        if variable == own:
            continue
        for level, where in ((1, low & ~masks[variable]), (0, low & masks[variable])):
            if where & loaded == 0:
                enables.append((variable, level, loaded == low & ~where))
    if enables:
        return ("enable", enables)
    others = [variable for variable in variables if variable != own]
    minterms = []
    for position in range(size):
        if loaded >> position & 1:
            minterms.append(sum((position >> variables.index(variable) & 1) << index
                                for index, variable in enumerate(others)))
    return ("several", others, minterms)


def cover(minterms, count):
    """Prime implicants (value, free bits) that cover the minterms, chosen
    greedily."""
    terms, primes = {(minterm, 0) for minterm in minterms}, set()
    while terms:
        merged, used = set(), set()
        for value, free in terms:
            for index in range(count):
                bit = 1 << index
                if not (free | value) & bit and (value | bit, free) in terms:
                    merged.add((value, free | bit))
                    used.update({(value, free), (value | bit, free)})
        primes |= terms - used
        terms = merged
    spans = {}
    for value, free in primes:
        span = 0
        for subset in range(1 << count):
            if subset & ~free == 0:
                span |= 1 << (value | subset)
        spans[value, free] = span
    remaining, chosen = sum(1 << minterm for minterm in set(minterms)), []
    while remaining:
        best = max(sorted(spans), key=lambda term: bin(spans[term] & remaining).count("1"))
        remaining &= ~spans[best]
        chosen.append(best)
    return chosen


def pin_activity(netlists, activity, bit):
    """Activity of a net from its driver's pin, a port or a load pin, in the
    synthesized netlist and then in the layout, whose repair may have
    replaced the cells around a net and kept its name."""
    for netlist in netlists:
        driver = netlist.drivers.get(bit)
        keys = ([f"{driver[0]}.{driver[1]}"] if driver else []) + ([bit] if bit in netlist.ports else [])
        keys += [f"{instance}.{pin}" for instance, pin in netlist.loads.get(bit, [])]
        for key in keys:
            if key in activity:
                return activity[key]
    return None


# ----------------------------------------------------------------------------
#  Clock regions
# ----------------------------------------------------------------------------

def clock_of(netlist, cells, register):
    """The regional gate above a register and the port at its root, through
    buffers, inverters, gates and the root mux's functional input."""
    master, pins = netlist.instances[register]
    clock = [pin for pin, view in cells[master].pins.items() if view["clock"] and pins.get(pin)]
    if len(clock) != 1:
        return None, None
    bit = pins[clock[0]]
    region = None
    for _ in range(64):
        if bit in netlist.ports:
            return region or "free", bit
        driver = netlist.drivers.get(bit)
        if driver is None:
            return region, None
        instance = driver[0]
        master, pins = netlist.instances[instance]
        cell = cells[master]
        gate = REGIONAL_GATE.match(instance)
        if gate and region is None:
            region = gate.group(1)
        if cell.is_gate:
            clock = [pin for pin, view in cell.pins.items() if view["clock"]]
            bit = pins.get(clock[0]) if len(clock) == 1 else None
        elif ROOT_MUX.match(instance):
            bit = pins.get("A0")
        elif buffer_of(cell):
            bit = pins.get(buffer_of(cell)[0])
        else:
            return region, None
    return region, None


# ----------------------------------------------------------------------------
#  Parasitics
# ----------------------------------------------------------------------------

def wire_capacitance(path, wanted):
    """Total capacitance of the wanted nets from a SPEF without pin
    capacitance, in F."""
    names, totals, units = {}, {}, None
    with open(need(path)) as text:
        for line in text:
            if line.startswith("*C_UNIT"):
                fields = line.split()
                units = number(fields[1], path) * {"PF": 1e-12, "FF": 1e-15}.get(fields[2].upper(), 0)
            elif line.startswith("*DESIGN_FLOW") and '"PIN_CAP NONE"' not in line:
                raise Failure(f"{path}: net capacitance includes pin capacitance ({line.strip()})")
            elif line.startswith("*D_NET"):
                fields = line.split()
                bit = fields[1].replace("\\", "")
                bit = names.get(bit, bit)
                if bit in wanted:
                    totals[bit] = number(fields[2], path) * units
            elif line.startswith("*") and line[1:2].isdigit() and not totals:
                fields = line.split()
                if len(fields) == 2:
                    names[fields[0]] = fields[1].replace("\\", "")
    if not units:
        raise Failure(f"{path} has no *C_UNIT")
    missing = sorted(set(wanted) - set(totals))
    if missing:
        raise Failure(f"{path} has no net {missing[0]} ({len(missing)} leaf nets missing)")
    return totals


# ----------------------------------------------------------------------------
#  Registers and leaf nets
# ----------------------------------------------------------------------------

def read_record(path):
    record = {}
    with open(need(path)) as text:
        for count, line in enumerate(text, 1):
            if line.startswith("#"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise Failure(f"{path}:{count}: {len(fields)} fields, 6 expected")
            if fields[1] != "kept":
                continue
            gate = RECORD_GATE.match(fields[5])
            if not gate and fields[5] != "-":
                raise Failure(f"{path}:{count}: detail '{fields[5]}' not understood")
            region = REGIONAL_GATE.match(gate.group(1).replace("/", ".")) if gate else None
            if gate and not region:
                raise Failure(f"{path}:{count}: {gate.group(1)} is not a regional gate")
            record[fields[2].replace("/", ".")] = region.group(1) if region else "free"
    if not record:
        raise Failure(f"{path} lists no register")
    return record


def enable_of(netlists, activity, kind):
    """The enable taken for a register, with its duty and toggle rate, or
    None where no net of it has activity."""
    if kind[0] == "enable":
        best = None
        for bit, level, exact in kind[1]:
            measured = pin_activity(netlists, activity, bit)
            if measured is None:
                continue
            duty = measured[1] if level else 1.0 - measured[1]
            if best is None or duty < best["duty"]:
                best = {"net": bit if level else f"!{bit}", "duty": duty, "density": measured[0], "exact": exact}
        return best

    # A load condition of several nets: each term is high no more often than
    # its least frequent net, and the condition no more often than the sum.
    bound = 0.0
    for term in kind[1]:
        duties = []
        for bit, level in term.items():
            measured = pin_activity(netlists, activity, bit)
            if measured is None:
                return None
            duties.append(measured[1] if level else 1.0 - measured[1])
        bound += min(duties) if duties else 1.0
    return {"net": "several nets", "duty": min(1.0, bound), "density": None, "exact": False}


def leaf_nets(layout, table):
    leaves = collections.defaultdict(set)
    for row in table:
        _, pins = layout.instances.get(row["instance"], (None, {}))
        if not pins.get(row["clock_pin"]):
            raise Failure(f"{row['instance']} has no {row['clock_pin']} net in the layout")
        leaves[pins[row["clock_pin"]]].add(row["instance"])
    return leaves


def leaf_power(layout, cells, instances, wires, leaves):
    """Each register's share of the switching of the leaf net at its clock
    pin, by pin capacitance and an equal part of the wire, and the total
    switching of the leaf nets."""
    shares, total_w = collections.defaultdict(float), 0.0
    for bit, sinks in leaves.items():
        driver = layout.drivers.get(bit)
        if driver is None or driver[0] not in instances:
            raise Failure(f"leaf net {bit} has no driver in instances.tsv")
        master, pins = layout.instances[driver[0]]
        outputs = [pin for pin, view in cells[master].pins.items() if view["direction"] == "output" and pins.get(pin)]
        if len(outputs) != 1:
            raise Failure(f"{driver[0]} drives {len(outputs)} nets, so its switching cannot be split")
        switching = instances[driver[0]]["switching"]
        total_w += switching
        loads = layout.loads[bit]
        weights = []
        for instance, pin in loads:
            view = cells[layout.instances[instance][0]].pins.get(pin)
            if view is None or view["capacitance"] is None:
                raise Failure(f"{instance}.{pin} on leaf net {bit} has no capacitance")
            weights.append(view["capacitance"] + wires[bit] / len(loads))
        for (instance, pin), weight in zip(loads, weights):
            if instance in sinks:
                shares[instance] += switching * weight / sum(weights)
    return shares, total_w


# ----------------------------------------------------------------------------
#  Tables
# ----------------------------------------------------------------------------

def group_of(register):
    return re.sub(r"\[\d+\]", "", register.split("$")[0])


def unit_of(register):
    return register.split(".")[0] if "." in register else "(top)"


def mw(watts):
    return f"{watts * 1e3:.3f}"


def mean(values):
    values = list(values)
    return sum(values) / len(values) if values else None


def percent(value):
    return "-" if value is None else f"{100 * value:.1f}"


def summary(entries):
    enabled = [entry for entry in entries if entry["enable"]]
    labels = sorted({entry["enable"]["net"] for entry in enabled})
    rates = {entry["enable"]["net"]: entry["enable"]["density"] for entry in enabled
             if entry["enable"]["density"] is not None}
    return {"registers": len(entries), "enabled": len(enabled),
            "duty": mean(entry["enable"]["duty"] for entry in enabled),
            "enable": "-" if not labels else labels[0] if len(labels) == 1 else f"{len(labels)} enables",
            "rate": mean(rates.values()),
            "regions": ", ".join(sorted({entry["region"] for entry in entries}, key=REGIONS.index)),
            "clock_w": sum(entry["clock_w"] for entry in entries),
            "leaf_w": sum(entry["leaf_w"] for entry in entries),
            "saving_w": sum(entry["saving_w"] for entry in entries)}


def by(survey, key):
    parts = collections.defaultdict(list)
    for entry in survey:
        parts[entry[key]].append(entry)
    return {name: summary(entries) for name, entries in parts.items()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="the run's build folder, with synth/ and signoff/")
    parser.add_argument("out", help="the survey, reStructuredText; a register table goes beside it")
    parser.add_argument("--top", default="sunchales_xip")
    parser.add_argument("--run", default="", help="the run that made the build folder, named in the survey")
    parser.add_argument("--cells", default="", help="the power table's folder with registers.tsv "
                                                    "(build/signoff/power_table by default)")
    parser.add_argument("--allow-changes", action="store_true",
                        help="run from a checkout with uncommitted changes and list them in the header")
    arguments = parser.parse_args()

    # Checkout and inputs
    if not arguments.run.strip():
        raise Failure("give --run with the run that made the build folder")
    state = checkout(arguments.allow_changes)
    build, top = arguments.build, arguments.top
    synth = os.path.join(build, "synth")
    signoff = os.path.join(build, "signoff", top)
    cells_folder = arguments.cells or os.path.join(build, "signoff", "power_table")
    stamp = header("flow/enable_survey.py", [checkout_path(folder, build)
                                             for folder in (synth, signoff, cells_folder)], arguments.run, state)
    libraries = os.environ.get("POWER_LIB", "").split() + os.environ.get("SRAM_LIBS", "").split()
    if not os.environ.get("POWER_LIB"):
        raise Failure("environment variable POWER_LIB is not set")
    inputs = {"netlist": os.path.join(synth, f"{top}.v"), "record": os.path.join(synth, f"{top}.registers.tsv"),
              "layout": os.path.join(signoff, "layout", "final.v"),
              "activity": os.path.join(signoff, "activity", "activity.tcl"),
              "instances": os.path.join(signoff, "power", "instances.tsv"),
              "parasitics": os.path.join(signoff, "parasitics", "tt_025C_1v80.spef"),
              "registers": os.path.join(cells_folder, "registers.tsv")}
    for path in list(inputs.values()) + libraries:
        need(path)
    cells = read_cells(libraries)
    activity = read_activity(inputs["activity"])
    instances = read_instances(inputs["instances"])
    table = read_table(inputs["registers"], REGISTER_COLUMNS)
    if not table:
        raise Failure(f"{inputs['registers']} lists no register")
    for count, row in enumerate(table, 2):
        if None in row or None in row.values():
            given = sum(value is not None for key, value in row.items() if key is not None) + len(row.get(None, []))
            raise Failure(f"{inputs['registers']}:{count}: {given} fields, {len(REGISTER_COLUMNS)} expected")
    clock_pin_w = {row["instance"]: number(row["clock_pin_w"], inputs["registers"]) for row in table}

    # Synthesized registers
    netlist = read_netlist(inputs["netlist"], cells)
    layout = read_netlist(inputs["layout"], cells)
    registers = sorted(name for name, (master, _) in netlist.instances.items()
                       if master in cells and cells[master].next_state and not cells[master].is_gate)
    record = read_record(inputs["record"])
    if sorted(record) != registers:
        differing = sorted(set(registers) ^ set(record))
        raise Failure(f"the register record and the netlist differ in {len(differing)} registers "
                      f"({differing[0]} first)")
    survey = []
    for register in registers:
        region, port = clock_of(netlist, cells, register)
        if port is None:
            raise Failure(f"the clock of {register} does not trace back to a port")
        if port != CLOCK:
            continue
        if record[register] != region:
            raise Failure(f"{register} lies under {region} in the netlist, under {record[register]} in the record")
        if register not in clock_pin_w:
            raise Failure(f"{register} is not in {inputs['registers']}")
        kind = classify(netlist, cells, register)
        enable = enable_of([netlist, layout], activity, kind) if kind[0] in ("enable", "several") else None
        survey.append({"name": register, "region": region, "unit": unit_of(register), "group": group_of(register),
                       "kind": kind, "enable": enable})
    if not survey:
        raise Failure(f"no register is clocked by {CLOCK}")

    # Leaf nets of the layout
    leaves = leaf_nets(layout, table)
    wires = wire_capacitance(inputs["parasitics"], set(leaves))
    leaf_w, leaf_total_w = leaf_power(layout, cells, instances, wires, leaves)

    # Savings
    for entry in survey:
        entry["clock_w"] = clock_pin_w[entry["name"]]
        entry["leaf_w"] = leaf_w[entry["name"]]
        duty = entry["enable"]["duty"] if entry["enable"] else 1.0
        entry["saving_w"] = (entry["clock_w"] + entry["leaf_w"]) * (1.0 - duty)
    clock_total_w = sum(clock_pin_w.values())
    total = summary(survey)
    regions = by(survey, "region")
    units = by(survey, "unit")
    groups = by(survey, "group")
    others = sorted(set(clock_pin_w) - set(registers))

    # Clock of each region at the workload
    reference = activity.get(CLOCK)
    if reference is None or reference[0] <= 0:
        raise Failure(f"activity.tcl has no toggle rate for {CLOCK}")
    running = {}
    for region in regions:
        key = "u_clocks.u_mux_mem.u_cell.X" if region == "free" else f"u_clocks.u_gate_{region}.u_cell.GCLK"
        if key not in activity:
            raise Failure(f"activity.tcl has no value for {key}")
        running[region] = activity[key][0] / reference[0]

    # Detection
    classes = collections.Counter()
    named = collections.Counter()
    reasons = collections.Counter()
    for entry in survey:
        kind, enable = entry["kind"], entry["enable"]
        if kind[0] in ("enable", "several") and enable is None:
            label = "enable nets without activity"
        elif kind[0] == "enable" and enable["exact"]:
            label = "one net, exactly the load condition"
        elif kind[0] == "enable":
            label = "one net, wider than the load condition"
        elif kind[0] == "several":
            label = "a load condition of several nets"
        elif kind[0] == "no feedback":
            label = "no feedback of Q"
        elif kind[0] == "never holds":
            label = "Q fed back, never held"
        else:
            label = "not classified"
            reasons[kind[1]] += 1
        classes[label] += 1
        named[label] += "$_DFFE_" in entry["name"]
    order = ["one net, exactly the load condition", "one net, wider than the load condition",
             "a load condition of several nets", "enable nets without activity", "no feedback of Q",
             "Q fed back, never held", "not classified"]

    # Survey
    run = f"run {arguments.run}"
    regional_internal = mean(instances[name]["internal"] for name in instances if REGIONAL_GATE.match(name))
    if regional_internal is None:
        raise Failure("instances.tsv holds no regional gate")
    lines = stamp + ["Enable Survey of the Clock-Pin Power", "=" * 36, "", fill(
        f"The {CLOCK} registers of {run} are surveyed below for the enables that hold their value, "
        "as the synthesized netlist builds them, with the power of their clock pins and of the leaf clock "
        "nets that drive them at the workload. The figures in mW are those of the typical corner."), ""]
    lines += ["1 Registers by Region", "---------------------", "", fill(
        f"The {total['registers']:,} {CLOCK} registers are listed below by the regional gate above "
        "them, or the free branch below the root mux. The clock runs for the share of "
        f"{CLOCK} edges given, from the gate's output at the workload."), ""]
    body = [[region, percent(running[region]), f"{regions[region]['registers']:,}",
             f"{regions[region]['enabled']:,}", percent(regions[region]["duty"]), mw(regions[region]["clock_w"]),
             mw(regions[region]["leaf_w"]), mw(regions[region]["saving_w"])]
            for region in REGIONS if region in regions]
    body.append(["Total", "", f"{total['registers']:,}", f"{total['enabled']:,}", percent(total["duty"]),
                 mw(total["clock_w"]), mw(total["leaf_w"]), mw(total["saving_w"])])
    lines += rst_table(["Region", "Clock runs %", "Registers", "With enable", "Mean duty %", "Clock pins mW",
                        "Leaf nets mW", "Saving mW"], body, right=range(1, 8))
    lines += ["", fill(
        f"These registers draw {mw(total['clock_w'])} mW of the {mw(clock_total_w)} mW of register clock-pin "
        f"power over {len(table):,} registers in the power table "
        f"({100 * total['clock_w'] / clock_total_w:.1f}%), and {mw(total['leaf_w'])} mW of the "
        f"{mw(leaf_total_w)} mW of switching on the {len(leaves):,} leaf nets "
        f"({100 * total['leaf_w'] / leaf_total_w:.1f}%). The rest belongs to the registers of the other "
        "clocks" + (f" and to {len(others)} layout registers that synthesis did not make "
                    f"({', '.join(others[:4])}{' and others' if len(others) > 4 else ''})." if others else "."))]

    lines += ["", "2 Registers by Unit", "-------------------", "", fill(
        "The same registers are listed below by the unit that contains them. The mean duty is taken over "
        "the registers with an enable."), ""]
    body = [[unit, f"{units[unit]['registers']:,}", f"{units[unit]['enabled']:,}", percent(units[unit]["duty"]),
             mw(units[unit]["clock_w"]), mw(units[unit]["leaf_w"]), mw(units[unit]["saving_w"])]
            for unit in sorted(units, key=lambda name: -units[name]["saving_w"])]
    body.append(["Total", f"{total['registers']:,}", f"{total['enabled']:,}", percent(total["duty"]),
                 mw(total["clock_w"]), mw(total["leaf_w"]), mw(total["saving_w"])])
    unit_table = rst_table(["Unit", "Registers", "With enable", "Mean duty %", "Clock pins mW", "Leaf nets mW",
                            "Saving mW"], body, right=range(1, 7))
    lines += unit_table

    lines += ["", "3 Enable Detection", "------------------", "", fill(
        "The function of each register's D input is built from the Liberty functions of the cells before "
        "it. The cone is opened through buffers and inverters, through any cell whose inputs reach the "
        f"register's own Q, up to {FEEDBACK_LEVELS} levels, and through every cell of the first one to "
        f"{WIDE_LEVELS} levels, with at most {MAX_VARIABLES} nets. A register carries an enable where D "
        "equals Q in some cases. A net that alone, at one level, makes D equal Q is an enable, which a "
        "2:1 multiplexer or an and-or form with Q fed back gives. Where several nets qualify, the one "
        "with the lowest duty at the workload is taken. Where no one net does, the load condition is "
        "a function of several nets."), "", fill(
        "The registers fall in the classes below. Synthesis names a register with an enable in its RTL "
        "$_DFFE_, which the last column counts as a check."), ""]
    body = [[label, f"{classes[label]:,}", f"{named[label]:,}"] for label in order if classes[label]]
    body.append(["Total", f"{sum(classes.values()):,}", f"{sum(named.values()):,}"])
    lines += rst_table(["Class", "Registers", "Named $_DFFE_"], body, right=(1, 2))
    if reasons:
        lines += ["", fill("The registers not classified are: " + ", ".join(
            f"{count} with {reason}" for reason, count in sorted(reasons.items())) + ".")]

    lines += ["", "4 Register Groups", "-----------------", "", fill(
        "The groups below are the registers of one name without bit and array indices, in order of the "
        "estimated saving. The enable is named where the group has one, and its toggle rate is the mean "
        "over the group's enable nets."), ""]
    body = []
    for name in sorted(groups, key=lambda group: (-groups[group]["saving_w"], group)):
        group = groups[name]
        body.append([name, group["regions"], f"{group['registers']:,}", f"{group['enabled']:,}", group["enable"],
                     percent(group["duty"]), "-" if group["rate"] is None else f"{group['rate'] / 1e6:.2f}",
                     mw(group["clock_w"]), mw(group["saving_w"])])
    lines += rst_table(["Group", "Region", "Registers", "With enable", "Enable", "Duty %", "Toggles M/s",
                        "Clock pins mW", "Saving mW"], body, right=(2, 3, 5, 6, 7, 8))

    lines += ["", "5 Saving Estimate", "-----------------", "", fill(
        "The saving of a register is its clock-pin power and its share of its leaf net's switching, times "
        "the share of time its enable is low. The estimate rests on the following assumptions:"), ""]
    assumptions = [
        "A gate on each distinct enable stops the clock pin and the leaf net below it whenever the enable "
        "is low. A gate shared by registers with different enables must take the OR of them and saves "
        "less.",
        "The enable is independent of the regional gate above. Where an enable is high only while its "
        "region's clock runs, the saving is larger, up to the power times one less the duty over the "
        "region's share of running edges.",
        "A register's share of a leaf net's switching is its clock-pin capacitance and an equal part of the "
        "net's wire capacitance, over the net's total.",
        "The gates themselves, their clock pins and the nets that feed them are not counted. A regional "
        f"gate draws {regional_internal * 1e6:.2f} uW of internal power at the workload.",
        "An enable that is wider than the load condition, such as a partial decode, is high more often "
        "than the register loads, so the saving of its registers is underestimated.",
        "A load condition of several nets is high no more often than the sum over the terms of its cover "
        "of each term's least frequent net. That bound stands in for its duty, so the saving of those "
        "registers is a lower bound.",
    ]
    for item in assumptions:
        lines += textwrap.wrap(item, 78, initial_indent="- ", subsequent_indent="  ")
    lines += ["", fill(
        f"Each register is listed with its class, enable, duty and power in "
        f"{os.path.basename(os.path.splitext(arguments.out)[0])}.tsv, which the survey writes beside itself "
        "in the build folder.")]

    with open(arguments.out, "w") as text:
        text.write("\n".join(lines) + "\n")
    columns = ["register", "region", "group", "class", "enable", "duty", "toggles_per_s", "clock_pin_w", "leaf_w",
               "saving_w"]
    with open(os.path.splitext(arguments.out)[0] + ".tsv", "w") as text:
        text.write("\t".join(columns) + "\n")
        for entry in survey:
            enable = entry["enable"] or {}
            values = [enable.get("duty"), enable.get("density"), entry["clock_w"], entry["leaf_w"], entry["saving_w"]]
            text.write("\t".join([entry["name"], entry["region"], entry["group"], entry["kind"][0],
                                  enable.get("net", "")] + ["" if value is None else repr(value)
                                                            for value in values]) + "\n")
    print("\n".join(unit_table))
    print(f"enable_survey: {total['enabled']:,} of {total['registers']:,} {CLOCK} registers with an enable, "
          f"saving {mw(total['saving_w'])} mW, survey in {arguments.out}")


if __name__ == "__main__":
    try:
        main()
    except Failure as error:
        print(f"enable_survey: {error}", file=sys.stderr)
        sys.exit(1)
    except OSError as error:
        print(f"enable_survey: {error}", file=sys.stderr)
        sys.exit(1)
