#!/usr/bin/env python3
# ============================================================================
#  derive.py    ECO 1 netlist edits by signature matching
# ============================================================================

import collections
import hashlib
import json
import os
import random
import re
import sys
import time

# A valid bit changes only for one set and way out of 1024, so fewer
# patterns leave most of the changed endpoints unexercised.
WIDTH = 16384
VERIFY_WIDTH = 16384
SEED = 11
VERIFY_SEED = 29
FUNCTIONAL_ZERO = ("scan_en", "scan_mode")
MACRO_PREFIX = "sky130_sram_"


# ----------------------------------------------------------------------------
#  Liberty
# ----------------------------------------------------------------------------

class LibCell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.sequential = False
        self.icg = False


def read_liberty(path):
    cells = {}
    cell = pin = None
    depth = cell_depth = pin_depth = 0
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([\w]+)"?\s*\)')
    pin_re = re.compile(r'^\s*pin\s*\(\s*"?([\w]+)"?\s*\)')
    direction_re = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    function_re = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    sequential_re = re.compile(r'^\s*(ff|latch|statetable)\s*\(')
    with open(path) as handle:
        for line in handle:
            match = cell_re.match(line)
            if match:
                cell = LibCell(match.group(1))
                cells[cell.name] = cell
                cell_depth = depth
            elif cell is not None:
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    pin_depth = depth
                elif sequential_re.match(line):
                    cell.sequential = True
                elif "clock_gating_integrated_cell" in line:
                    cell.icg = True
                elif pin is not None:
                    match = direction_re.match(line)
                    if match and match.group(1) == "input":
                        cell.inputs.append(pin)
                    elif match and match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                    match = function_re.match(line)
                    if match:
                        cell.outputs[pin] = match.group(1)
            depth += line.count("{") - line.count("}")
            if pin is not None and depth <= pin_depth:
                pin = None
            if cell is not None and depth <= cell_depth:
                cell = pin = None
    return cells


_compiled = {}


def cell_function(lib_cell, output, mask):
    """Bit-parallel evaluator of one output and the input pins it reads."""
    key = (lib_cell.name, output, mask.bit_length())
    if key not in _compiled:
        text = lib_cell.outputs[output].strip()
        pins = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
        if text in ("0", "1"):
            constant = mask if text == "1" else 0
            _compiled[key] = (lambda: constant, [])
        else:
            expression = text.replace("!", "~").replace("+", "|").replace("*", "&")
            source = "lambda M: lambda %s: (%s) & M" % (", ".join(pins), expression)
            _compiled[key] = (eval(source)(mask), pins)
    return _compiled[key]


# ----------------------------------------------------------------------------
#  Verilog netlist
# ----------------------------------------------------------------------------

TOKEN_RE = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[().,;{}\[\]:=]")
PLAIN_RE = re.compile(r"^[A-Za-z_][\w$]*$")
CONST0, CONST1 = "1'b0", "1'b1"


class Cell:
    __slots__ = ("name", "master", "conns")

    def __init__(self, name, master, conns):
        self.name = name
        self.master = master
        self.conns = conns          # [(pin, [net bits, MSB first])]


class Netlist:
    def __init__(self):
        self.module = None
        self.port_order = []
        self.inputs = []
        self.outputs = []
        self.ranges = {}
        self.scalars = set()
        self.cells = {}

    def copy(self):
        other = Netlist()
        other.module = self.module
        other.port_order = list(self.port_order)
        other.inputs = list(self.inputs)
        other.outputs = list(self.outputs)
        other.ranges = dict(self.ranges)
        other.scalars = set(self.scalars)
        other.cells = {name: Cell(name, cell.master, [(p, list(n)) for p, n in cell.conns])
                       for name, cell in self.cells.items()}
        return other


def expand(netlist, name):
    if name in netlist.ranges:
        msb, lsb = netlist.ranges[name]
        step = -1 if msb >= lsb else 1
        return ["%s[%d]" % (name, i) for i in range(msb, lsb + step, step)]
    return [name]


def constant_bits(token):
    size, rest = token.split("'")
    base = {"b": 2, "h": 16, "d": 10}[rest[0].lower()]
    value = int(rest[1:].replace("_", ""), base)
    return [CONST1 if (value >> i) & 1 else CONST0 for i in reversed(range(int(size)))]


def read_verilog(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN_RE.findall(text)
    netlist = Netlist()
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def parse_expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            bits = []
            position += 1
            while tokens[position] != "}":
                bits.extend(parse_expression())
                if tokens[position] == ",":
                    position += 1
            position += 1
            return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = name_of(token)
        position += 1
        if tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, i) for i in range(high, low + step, step)]
            position += 3
            return ["%s[%d]" % (name, high)]
        return expand(netlist, name)

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.module = tokens[position + 1]
            position += 2
            if tokens[position] == "(":
                while tokens[position] != ")":
                    if tokens[position] not in "(,":
                        netlist.port_order.append(name_of(tokens[position]))
                    position += 1
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            vector = None
            if tokens[position] == "[":
                vector = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_of(tokens[position])
                    if vector:
                        netlist.ranges[name] = vector
                    elif token == "wire":
                        netlist.scalars.add(name)
                    if token == "input":
                        netlist.inputs.extend(expand(netlist, name))
                    elif token == "output":
                        netlist.outputs.extend(expand(netlist, name))
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token == "assign":
            raise SystemExit("%s: assign statements are not supported" % path)
        else:
            master, name = token, name_of(tokens[position + 1])
            position += 3
            conns = []
            while tokens[position] != ")":
                if tokens[position] == ".":
                    pin = tokens[position + 1]
                    position += 3
                    bits = [] if tokens[position] == ")" else parse_expression()
                    position += 1
                    conns.append((pin, bits))
                else:
                    position += 1
            position += 2
            netlist.cells[name] = Cell(name, master, conns)
    return netlist


def format_net(netlist, net):
    if net in (CONST0, CONST1) or PLAIN_RE.match(net):
        return net
    match = re.match(r"^(.*)\[(\d+)\]$", net)
    if match and match.group(1) in netlist.ranges and PLAIN_RE.match(match.group(1)):
        return net
    return "\\%s " % net


def write_verilog(netlist, path):
    lines = ["module %s (%s);" % (netlist.module, ", ".join(netlist.port_order))]
    declared = set()
    for direction, bits in (("input", netlist.inputs), ("output", netlist.outputs)):
        for bit in bits:
            base = re.sub(r"\[\d+\]$", "", bit)
            if base in netlist.ranges and base not in declared:
                msb, lsb = netlist.ranges[base]
                lines.append(" %s [%d:%d] %s;" % (direction, msb, lsb, base))
                declared.add(base)
            elif base not in netlist.ranges:
                lines.append(" %s %s;" % (direction, format_net(netlist, bit)))
                declared.add(bit)
    for base, (msb, lsb) in sorted(netlist.ranges.items()):
        if base not in declared:
            lines.append(" wire [%d:%d] %s;" % (msb, lsb, format_net(netlist, base)))
    for name in sorted(netlist.scalars - declared):
        lines.append(" wire %s;" % format_net(netlist, name))
    for cell in netlist.cells.values():
        pins = []
        for pin, bits in cell.conns:
            if len(bits) == 1:
                pins.append(".%s(%s)" % (pin, format_net(netlist, bits[0])))
            else:
                pins.append(".%s({%s})" % (pin, ", ".join(format_net(netlist, b) for b in bits)))
        lines.append(" %s %s (%s);" % (cell.master, format_net(netlist, cell.name), ",\n    ".join(pins)))
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# ----------------------------------------------------------------------------
#  Connectivity
# ----------------------------------------------------------------------------

def pin_bits(pin, bits):
    if len(bits) == 1:
        return [(pin, bits[0])]
    return [("%s[%d]" % (pin, len(bits) - 1 - k), net) for k, net in enumerate(bits)]


class Design:
    """Connectivity, cell kinds and evaluation order of one netlist."""

    def __init__(self, netlist, lib, mask):
        self.netlist = netlist
        self.lib = lib
        self.mask = mask
        self.kind = {}
        self.ins = {}
        self.outs = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for cell in netlist.cells.values():
            lib_cell = lib.get(cell.master)
            if cell.master.startswith(MACRO_PREFIX):
                kind = "macro"
            elif lib_cell is None:
                raise SystemExit("no Liberty cell for %s (%s)" % (cell.master, cell.name))
            elif lib_cell.icg:
                kind = "icg"
            elif lib_cell.sequential:
                kind = "flop" if "CLK" in lib_cell.inputs else "latch"
            elif not lib_cell.outputs:
                kind = "passive"
            else:
                kind = "comb"
            self.kind[cell.name] = kind
            inputs, outputs = {}, {}
            for pin, bits in cell.conns:
                for bit_pin, net in pin_bits(pin, bits):
                    base = bit_pin.split("[")[0]
                    if kind == "macro":
                        is_output = base.startswith("dout")
                    else:
                        is_output = base in lib_cell.outputs
                    (outputs if is_output else inputs)[bit_pin] = net
            self.ins[cell.name] = inputs
            self.outs[cell.name] = outputs
            for pin, net in outputs.items():
                self.driver[net] = (cell.name, pin)
            for pin, net in inputs.items():
                self.loads[net].append((cell.name, pin))
        self.port_inputs = set(netlist.inputs)
        self.port_outputs = set(netlist.outputs)
        self.order = self.levelize()
        self.rank = {name: i for i, name in enumerate(self.order)}
        self.clock_nets, self.clock_cells = self.find_clocks()

    def levelize(self):
        waiting = {}
        ready = []
        for name, kind in self.kind.items():
            if kind != "comb":
                continue
            count = sum(1 for net in set(self.ins[name].values())
                        if net in self.driver and self.kind[self.driver[net][0]] == "comb")
            waiting[name] = count
            if count == 0:
                ready.append(name)
        ready.sort()
        order = []
        while ready:
            name = ready.pop()
            order.append(name)
            for net in set(self.outs[name].values()):
                for load in sorted({cell for cell, _ in self.loads.get(net, ())}):
                    if load in waiting and waiting[load] > 0:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if len(order) != len(waiting):
            raise SystemExit("combinational loop in %s" % self.netlist.module)
        return order

    def find_clocks(self):
        clock_pins = {"flop": ("CLK",), "latch": ("GATE", "GATE_N"), "icg": ("CLK",),
                      "macro": ("clk0", "clk1")}
        stack = []
        for name, kind in self.kind.items():
            for pin in clock_pins.get(kind, ()):
                if pin in self.ins[name]:
                    stack.append(self.ins[name][pin])
        nets, cells = set(), set()
        while stack:
            net = stack.pop()
            if net in nets:
                continue
            nets.add(net)
            if net not in self.driver:
                continue
            cell, _ = self.driver[net]
            kind = self.kind[cell]
            if kind == "comb":
                cells.add(cell)
                stack.extend(self.ins[cell].values())
            elif kind == "icg":
                cells.add(cell)
                stack.append(self.ins[cell]["CLK"])
        return nets, cells

    def endpoints(self):
        points = {}
        for name, kind in self.kind.items():
            if kind == "flop":
                points["reg:" + name] = self.ins[name].get("D", CONST0)
                for pin in ("RESET_B", "SET_B"):
                    if pin in self.ins[name]:
                        points["rst:%s/%s" % (name, pin)] = self.ins[name][pin]
            elif kind == "macro":
                for pin, net in self.ins[name].items():
                    if not pin.startswith("clk"):
                        points["mem:%s/%s" % (name, pin)] = net
        for port in self.netlist.outputs:
            points["out:" + port] = port
        return points

    def registers(self):
        return {name for name, kind in self.kind.items() if kind == "flop"}

    def is_buffer(self, name):
        lib_cell = self.lib.get(self.netlist.cells[name].master)
        if self.kind[name] != "comb" or len(lib_cell.outputs) != 1:
            return False
        text = next(iter(lib_cell.outputs.values())).replace("(", "").replace(")", "").strip()
        return text in lib_cell.inputs and len(lib_cell.inputs) == 1


# ----------------------------------------------------------------------------
#  Simulation
# ----------------------------------------------------------------------------

def stimulus(key, seed, width):
    digest = hashlib.blake2b(("%d/%s" % (seed, key)).encode(), digest_size=16).digest()
    return random.Random(int.from_bytes(digest, "big")).getrandbits(width)


def simulate(design, seed, width, forced=None):
    """Net values for random sources; forced maps source keys to fixed words."""
    mask = (1 << width) - 1
    forced = forced or {}
    values = {CONST0: 0, CONST1: mask}

    def source(key):
        if key in forced:
            return forced[key]
        return stimulus(key, seed, width)

    for port in design.netlist.inputs:
        base = port.split("[")[0]
        values[port] = 0 if base in FUNCTIONAL_ZERO else source("in:" + port)
    for name, kind in design.kind.items():
        if kind in ("flop", "latch", "icg"):
            for pin, net in design.outs[name].items():
                value = source("%s:%s" % ("reg" if kind == "flop" else kind, name))
                values[net] = (~value & mask) if pin.endswith("_N") else value
        elif kind == "macro":
            for pin, net in design.outs[name].items():
                values[net] = source("mem:%s/%s" % (name, pin))
    netlist = design.netlist
    lib = design.lib
    for name in design.order:
        cell = netlist.cells[name]
        inputs = design.ins[name]
        for pin, net in design.outs[name].items():
            function, arguments = cell_function(lib[cell.master], pin, mask)
            values[net] = function(*[values.get(inputs.get(a, CONST0), 0) for a in arguments])
    return values


def popcount(value):
    return bin(value).count("1")


# ----------------------------------------------------------------------------
#  Fan-out classes
# ----------------------------------------------------------------------------

def reach_flags(design, endpoint_class):
    """Per net, a bit mask of the endpoint classes (1, 2) that it reaches."""
    pin_key = {}
    for key, net in design.endpoints().items():
        kind, _, rest = key.partition(":")
        if kind == "reg":
            pin_key[(rest, "D")] = key
        elif kind == "rst":
            pin_key[tuple(rest.split("/", 1))] = key
        elif kind == "mem":
            pin_key[tuple(rest.split("/", 1))] = key
    cell_flags = {}

    def load_flag(cell, pin):
        kind = design.kind[cell]
        if kind == "comb":
            return cell_flags.get(cell, 0)
        if (cell, pin) in pin_key:
            return endpoint_class(pin_key[(cell, pin)])
        return 2 if kind != "passive" else 0

    def net_flag(net):
        flag = endpoint_class("out:" + net) if net in design.port_outputs else 0
        for cell, pin in design.loads.get(net, ()):
            flag |= load_flag(cell, pin)
        return flag

    for name in reversed(design.order):
        flag = 0
        for net in design.outs[name].values():
            flag |= net_flag(net)
        cell_flags[name] = flag
    return net_flag, load_flag


def forward_cone(design, start_nets):
    """Nets in the structural fan-out, with their depth in gates."""
    depth = {net: 0 for net in start_nets}
    frontier = list(start_nets)
    while frontier:
        following = []
        for net in frontier:
            for cell, _ in design.loads.get(net, ()):
                if design.kind[cell] != "comb":
                    continue
                for out in design.outs[cell].values():
                    if out not in depth:
                        depth[out] = depth[net] + 1
                        following.append(out)
        frontier = following
    return depth


# ----------------------------------------------------------------------------
#  ECO
# ----------------------------------------------------------------------------

def eco_name(name):
    return "eco1_" + re.sub(r"[^\w]+", "_", name).strip("_")


def drive_strength(master):
    match = re.search(r"_(\d+)$", master)
    return int(match.group(1)) if match else 0


class Eco:
    def __init__(self, old, new, old_values, new_values, mask, new_register_q):
        self.old = old
        self.new = new
        self.old_values = old_values
        self.new_values = new_values
        self.mask = mask
        self.nets = []
        self.cells = []
        self.flops = []
        self.connects = []
        self.moves = []
        self.removed = []
        self.imported = {}
        self.expression = {}
        self.new_register_q = new_register_q
        self.downstream = set()
        self.by_signature = collections.defaultdict(list)
        for net, value in old_values.items():
            if value in (0, mask) or net in old.clock_nets or net in (CONST0, CONST1):
                continue
            self.by_signature[value].append(net)

    def best_old_net(self, value):
        """Representative of an old net class: the root of its buffer tree."""
        old = self.old
        candidates = [n for n in self.by_signature.get(value, []) if n not in self.downstream]
        if not candidates:
            return None
        members = set(candidates)

        def score(net):
            driver = old.driver.get(net)
            if driver is None:
                return (0, 0, 0, net)
            cell = driver[0]
            is_root = not (old.is_buffer(cell) and old.ins[cell]["A"] in members)
            master = old.netlist.cells[cell].master
            return (0 if is_root else 1, "dlygate" in master, -drive_strength(master), net)

        return min(candidates, key=score)

    def build(self, net):
        """Old-netlist net carrying the new netlist's function of net."""
        if net in self.imported:
            return self.imported[net]
        new = self.new
        value = self.new_values[net]
        if net in self.new_register_q:
            self.imported[net] = net
            self.expression[net] = net
            return net
        if value not in (0, self.mask) and net not in new.clock_nets:
            found = self.best_old_net(value)
            if found is not None:
                self.imported[net] = found
                self.expression[net] = found
                return found
        if net not in new.driver:
            raise RuntimeError("no driver for %s in the new netlist" % net)
        cell, out_pin = new.driver[net]
        if new.kind[cell] != "comb":
            raise RuntimeError("%s is driven by %s, which has no old counterpart" % (net, cell))
        master = new.netlist.cells[cell].master
        instance = eco_name(cell)
        target = eco_name("n" + net)
        self.imported[net] = target
        if instance not in [c for c, _ in self.cells]:
            self.cells.append((instance, master))
        self.nets.append(target)
        text = new.lib[master].outputs[out_pin]
        for pin, source in sorted(new.ins[cell].items()):
            driver = self.build(source)
            self.connects.append((instance, pin, driver))
            text = re.sub(r"\b%s\b" % pin, "(%s)" % self.expression[source], text)
        self.connects.append((instance, out_pin, target))
        self.expression[net] = text
        return target


def tcl_word(text):
    return text if re.match(r"^[\w.:/-]+$", text) else "{%s}" % text


def sink_moves(old, members, move_leaf):
    """Pins to reconnect so that every moving leaf of the tree sees the new net."""
    children = collections.defaultdict(list)
    leaves = collections.defaultdict(list)
    roots = []
    for net in sorted(members):
        driver = old.driver.get(net)
        if driver and old.is_buffer(driver[0]) and old.ins[driver[0]]["A"] in members:
            children[old.ins[driver[0]]["A"]].append((driver[0], net))
        else:
            roots.append(net)
        for cell, pin in old.loads.get(net, ()):
            if old.kind[cell] == "passive":
                continue
            if old.is_buffer(cell) and old.outs[cell].get("X") in members:
                continue
            leaves[net].append((cell, pin))
    all_move = {}

    def settle(net):
        states = [move_leaf(cell, pin) for cell, pin in leaves[net]]
        for _, child in children[net]:
            states.append(settle(child))
        all_move[net] = bool(states) and all(states)
        return all_move[net]

    moves = []
    kept = sum(1 for net in leaves for cell, pin in leaves[net] if not move_leaf(cell, pin))

    def collect(net):
        for cell, pin in leaves[net]:
            if move_leaf(cell, pin):
                moves.append((cell, pin, net))
        for buffer, child in children[net]:
            if all_move[child]:
                moves.append((buffer, "A", net))
            else:
                collect(child)

    for root in roots:
        settle(root)
        collect(root)
    return moves, kept


def cone_check(old, old_values, new_endpoint_values, endpoints_old, moves, value, mask):
    """Endpoints fixed and broken when the moved pins see value."""
    overrides = collections.defaultdict(dict)
    for cell, pin, _ in moves:
        overrides[cell][pin] = value
    local = {}
    seen = set()
    pending = set(overrides)
    while pending:
        following = set()
        for cell in pending:
            if cell in seen or old.kind[cell] != "comb":
                continue
            seen.add(cell)
            for net in old.outs[cell].values():
                for load, _ in old.loads.get(net, ()):
                    following.add(load)
        pending = following - seen
    lib = old.lib
    for name in sorted(seen, key=old.rank.get):
        cell = old.netlist.cells[name]
        inputs = old.ins[name]
        for pin, net in old.outs[name].items():
            function, arguments = cell_function(lib[cell.master], pin, mask)
            argument_values = []
            for a in arguments:
                if a in overrides.get(name, {}):
                    argument_values.append(overrides[name][a])
                else:
                    source = inputs.get(a, CONST0)
                    argument_values.append(local.get(source, old_values.get(source, 0)))
            local[net] = function(*argument_values)
    fixed, broken = [], []
    for key, net in endpoints_old.items():
        kind, _, rest = key.partition(":")
        if kind in ("reg", "rst", "mem"):
            cell, pin = (rest, "D") if kind == "reg" else tuple(rest.split("/", 1))
            if pin in overrides.get(cell, {}):
                after = overrides[cell][pin]
            elif net in local:
                after = local[net]
            else:
                continue
        elif net in local:
            after = local[net]
        else:
            continue
        if key not in new_endpoint_values:
            continue
        before = old_values.get(net, 0)
        target = new_endpoint_values[key]
        if after == target and before != target:
            fixed.append(key)
        elif after != target and before == target:
            broken.append(key)
    return fixed, broken


def remove_dead(design, edited, start_cells, protected):
    lib = design.lib
    loads = collections.defaultdict(int)
    for cell in edited.cells.values():
        lib_cell = lib.get(cell.master)
        for pin, bits in cell.conns:
            if cell.master.startswith(MACRO_PREFIX):
                is_input = not pin.startswith("dout")
            else:
                is_input = pin in lib_cell.inputs and lib_cell.outputs
            if is_input:
                for net in bits:
                    loads[net] += 1
    removed = []
    queue = sorted(start_cells)
    while queue:
        name = queue.pop(0)
        if name not in edited.cells or name in protected or design.kind.get(name) != "comb":
            continue
        outputs = design.outs[name].values()
        if any(loads[net] or net in design.port_outputs for net in outputs):
            continue
        removed.append((name, edited.cells[name].master))
        del edited.cells[name]
        for net in design.ins[name].values():
            loads[net] -= 1
            if loads[net] == 0 and net in design.driver:
                queue.append(design.driver[net][0])
    return removed


def connect(netlist, cell, pin, net):
    conns = netlist.cells[cell].conns
    for i, (name, bits) in enumerate(conns):
        if name == pin:
            conns[i] = (pin, [net])
            return
    conns.append((pin, [net]))


# ----------------------------------------------------------------------------
#  Main
# ----------------------------------------------------------------------------

def main():
    if len(sys.argv) != 5:
        raise SystemExit("usage: derive.py OLD.v NEW.v LIBERTY OUT_DIR")
    old_path, new_path, liberty_path, out_dir = sys.argv[1:]
    started = time.time()
    os.makedirs(out_dir, exist_ok=True)
    mask = (1 << WIDTH) - 1
    report = []

    def say(text):
        report.append(text)
        print(text, flush=True)

    # read
    lib = read_liberty(liberty_path)
    old_netlist = read_verilog(old_path)
    new_netlist = read_verilog(new_path)
    old = Design(old_netlist, lib, mask)
    new = Design(new_netlist, lib, mask)
    say("old %d cells, new %d cells, read in %.1f s" % (
        len(old_netlist.cells), len(new_netlist.cells), time.time() - started))

    # registers
    old_registers = old.registers()
    new_registers = new.registers()
    added_registers = sorted(new_registers - old_registers)
    dropped_registers = sorted(old_registers - new_registers)
    say("registers: old %d, new %d, new only %s, old only %d" % (
        len(old_registers), len(new_registers), added_registers, len(dropped_registers)))

    # simulate
    old_values = simulate(old, SEED, WIDTH)
    new_values = simulate(new, SEED, WIDTH)
    cofactor_values = simulate(new, SEED, WIDTH, {"reg:" + r: 0 for r in added_registers})
    scan_enable_high = sum(1 for name, kind in old.kind.items()
                           if kind == "flop" and old_values.get(old.ins[name].get("SCE", CONST0), 0))
    if scan_enable_high:
        raise SystemExit("%d scan flops see SCE high in functional mode" % scan_enable_high)
    say("simulated %d patterns per netlist, %.1f s" % (WIDTH, time.time() - started))

    # compare endpoints
    old_points = old.endpoints()
    new_points = new.endpoints()
    common = sorted(set(old_points) & set(new_points))
    new_point_values = {key: new_values.get(net, 0) for key, net in new_points.items()}
    changed = [k for k in common if old_values.get(old_points[k], 0) != new_point_values[k]]
    cofactor_differs = [k for k in common
                        if old_values.get(old_points[k], 0) != cofactor_values.get(new_points[k], 0)]
    if cofactor_differs:
        raise SystemExit("the new netlist with its new registers at 0 differs from the old one "
                         "at %d endpoints, first %s" % (len(cofactor_differs), cofactor_differs[0]))
    new_register_q = {new.outs[r]["Q"] for r in added_registers}
    new_depth = forward_cone(new, new_register_q)
    reachable = set()
    for key, net in new_points.items():
        if net in new_depth or (key.startswith("reg:") and new.ins[key[4:]].get("D") in new_depth):
            reachable.add(key)
    potential = {k for k in reachable if k in old_points}
    say("endpoints: %d compared, %d changed, %d in the new registers' fan-out" % (
        len(common), len(changed), len(potential)))
    stray = [k for k in changed if k not in potential]
    if stray:
        raise SystemExit("changed endpoints outside the new registers' fan-out: %s" % stray[:5])

    # rectification
    eco = Eco(old, new, old_values, new_values, mask, new_register_q)
    _, old_load_flag = reach_flags(old, lambda key: 1 if key in potential else 2)
    new_flag, _ = reach_flags(new, lambda key: 1 if key in potential else 2)
    candidates = []
    for net, depth in new_depth.items():
        if net in new_register_q or not new_flag(net) & 1:
            continue
        cofactor = cofactor_values[net]
        if cofactor in (0, mask) or cofactor == new_values[net] or cofactor not in eco.by_signature:
            continue
        candidates.append((depth, net))
    candidates.sort()
    say("rectification candidates: %d" % len(candidates))

    def move_leaf(cell, pin):
        return old_load_flag(cell, pin) == 1

    points = []
    remaining = set(changed)
    used_pins = set()
    for depth, net in candidates:
        if not remaining:
            break
        members = set(eco.by_signature[cofactor_values[net]])
        moves, kept = sink_moves(old, members, move_leaf)
        moves = [m for m in moves if (m[0], m[1]) not in used_pins]
        if not moves:
            continue
        fixed, broken = cone_check(old, old_values, new_point_values, old_points, moves,
                                   new_values[net], mask)
        if broken or not remaining & set(fixed):
            continue
        points.append({"new_net": net, "depth": depth, "old_nets": sorted(members),
                       "moves": moves, "kept": kept, "fixed": sorted(fixed)})
        used_pins.update((m[0], m[1]) for m in moves)
        remaining -= set(fixed)
    method = "rectification"
    if remaining or not points:
        method = "fallback"
        points = []
    say("method: %s" % method)

    # new logic
    # A cut may not take an old net behind a moved sink, because that would
    # close a loop through the new gate.
    edited = old_netlist.copy()
    moved_outputs = [net for point in points for cell, _, _ in point["moves"]
                     if old.kind[cell] == "comb" for net in old.outs[cell].values()]
    eco.downstream = set(forward_cone(old, moved_outputs))
    if method == "rectification":
        for point in points:
            point["driver"] = eco.build(point["new_net"])
            point["function"] = eco.expression[point["new_net"]]
            for cell, pin, _ in point["moves"]:
                eco.moves.append((cell, pin, point["driver"]))
    else:
        for key in changed:
            if key.startswith("reg:"):
                eco.moves.append((key[4:], "D", eco.build(new_points[key])))
            else:
                raise SystemExit("fallback cannot rebuild %s" % key)

    # new registers
    used_references = set()
    for register in added_registers:
        master = new.netlist.cells[register].master
        clock = new.ins[register]["CLK"]
        peers = [r for r in new_registers
                 if new.ins[r].get("CLK") == clock and r in old_registers
                 and old.netlist.cells[r].master.startswith("sky130_fd_sc_hd__sdf")
                 and r not in used_references]
        index = re.findall(r"\[(\d+)\]", register)

        def affinity(peer):
            prefix = len(os.path.commonprefix([peer, register]))
            return (re.findall(r"\[(\d+)\]", peer) == index, prefix, peer)

        reference = max(peers, key=affinity)
        used_references.add(reference)
        q_net = new.outs[register]["Q"]
        eco.nets.append(q_net)
        eco.flops.append((register, master, reference))
        eco.connects.append((register, "Q", q_net))
        eco.connects.append((register, "D", eco.build(new.ins[register]["D"])))
        for pin in ("RESET_B", "SET_B"):
            if pin in new.ins[register]:
                reference_net = old.ins[reference].get(pin)
                if reference_net and old_values.get(reference_net) == new_values[new.ins[register][pin]]:
                    eco.connects.append((register, pin, reference_net))
                else:
                    eco.connects.append((register, pin, eco.build(new.ins[register][pin])))

    # apply
    # New registers are written as the layout stage builds them: scan twin,
    # reference clock and scan pins, and the reference shifting from them.
    for name, master in eco.cells:
        edited.cells[name] = Cell(name, master, [])
    for register, master, reference in eco.flops:
        scan_master = master.replace("sky130_fd_sc_hd__df", "sky130_fd_sc_hd__sdf")
        edited.cells[register] = Cell(register, scan_master, [])
        for pin in ("CLK", "SCE", "SCD"):
            connect(edited, register, pin, old.ins[reference][pin])
    for net in eco.nets:
        edited.scalars.add(net)
    for cell, pin, net in eco.connects:
        connect(edited, cell, pin, net)
    for cell, pin, net in eco.moves:
        connect(edited, cell, pin, net)
    for register, _, reference in eco.flops:
        connect(edited, reference, "SCD", new.outs[register]["Q"])

    # dead logic
    touched = set()
    for cell, pin, _ in eco.moves:
        source = old.ins[cell].get(pin)
        if source in old.driver:
            touched.add(old.driver[source][0])
    protected = set(old.clock_cells) | {n for n in old_netlist.cells if "scan" in n.lower()}
    protected |= {n for n, c in old_netlist.cells.items() if "conb" in c.master}
    eco.removed = remove_dead(old, edited, touched, protected)

    # edit list
    lines = []
    for net in eco.nets:
        lines.append("eco_net %s" % tcl_word(net))
    for register, master, reference in eco.flops:
        lines.append("eco_flop %s %s %s" % (tcl_word(register), master, tcl_word(reference)))
    for name, master in eco.cells:
        lines.append("eco_cell %s %s" % (tcl_word(name), master))
    for cell, pin, net in eco.connects + eco.moves:
        lines.append("eco_connect %s %s %s" % (tcl_word(cell), pin, tcl_word(net)))
    for name, _ in eco.removed:
        lines.append("eco_remove %s" % tcl_word(name))
    with open(os.path.join(out_dir, "edits.tcl"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    edited_path = os.path.join(out_dir, "edited.v")
    write_verilog(edited, edited_path)
    del old_values, new_values, cofactor_values, eco.old_values, eco.new_values, eco.by_signature

    # verify
    # The written netlist is read back, so that the check covers the file
    # that the equivalence checker will see.
    verify_mask = (1 << VERIFY_WIDTH) - 1
    edited_design = Design(read_verilog(edited_path), lib, verify_mask)
    edited_values = simulate(edited_design, VERIFY_SEED, VERIFY_WIDTH)
    reference_values = simulate(new, VERIFY_SEED, VERIFY_WIDTH)
    before_values = simulate(old, VERIFY_SEED, VERIFY_WIDTH)
    edited_points = edited_design.endpoints()
    compared = sorted(set(edited_points) & set(new_points))
    unmatched = sorted(set(edited_points) ^ set(new_points))
    mismatches = [k for k in compared
                  if edited_values.get(edited_points[k], 0) != reference_values.get(new_points[k], 0)]
    exercised = [k for k in compared if k in old_points
                 and before_values.get(old_points[k], 0) != reference_values.get(new_points[k], 0)]
    new_flop_keys = ["reg:" + r for r in added_registers]
    new_flops_match = all(k in compared and k not in mismatches for k in new_flop_keys)
    say("verify: %d patterns, %d endpoints compared, %d mismatches, %d without a counterpart, "
        "%d changed endpoints exercised" % (VERIFY_WIDTH, len(compared), len(mismatches),
                                            len(unmatched), len(exercised)))

    # directed case
    directed = {}
    if method == "rectification":
        tag_write = points[0]["old_nets"][0]
        valid_registers = sorted(k[4:] for k in potential if k.startswith("reg:") and "valid_q" in k)

        def valid_sets(design, values, active):
            sets = 0
            for register in valid_registers:
                sets |= values.get(design.ins[register]["D"], 0) & ~values.get(design.outs[register]["Q"], 0)
            return popcount(active & sets & verify_mask)

        for level in (0, 1):
            forced = {"reg:" + r: verify_mask * level for r in added_registers}
            values = simulate(edited_design, VERIFY_SEED + 1, VERIFY_WIDTH, forced)
            active = values.get(tag_write, 0)
            directed["stale_flags_%d" % level] = {
                "tag_write_patterns": popcount(active),
                "patterns_setting_a_valid_bit": valid_sets(edited_design, values, active)}
        stale_owner = 0
        for point in points:
            stale_owner |= edited_values.get(tag_write, 0) & ~edited_values.get(point["driver"], 0)
        directed["random_tag_write_with_stale_owner"] = {
            "patterns": popcount(stale_owner & verify_mask),
            "setting_a_valid_bit_before": valid_sets(old, before_values, stale_owner),
            "setting_a_valid_bit_after": valid_sets(edited_design, edited_values, stale_owner)}
        say("directed: %s" % json.dumps(directed))

    # structural cover
    moved_cone = forward_cone(old, [n for p in points for c, _, _ in p["moves"]
                                    if old.kind[c] == "comb" for n in old.outs[c].values()])
    covered = sorted(k for k in potential if k.startswith("reg:") and old.ins[k[4:]]["D"] in moved_cone)
    say("fan-out endpoints behind the moved sinks: %d of %d" % (len(covered), len(potential)))

    # summary
    added = collections.Counter(m for _, m in eco.cells)
    added.update(m for _, m, _ in eco.flops)
    removed = collections.Counter(m for _, m in eco.removed)
    summary = {
        "method": method,
        "patterns": WIDTH,
        "changed_endpoints": {"count": len(changed), "names": changed,
                              "in_new_register_fanout": len(potential)},
        "new_registers": [{"name": r, "master": m, "reference": ref} for r, m, ref in eco.flops],
        "rectification": [{"new_net": p["new_net"], "depth": p["depth"],
                           "old_net_replaced": p["old_nets"], "new_function": p["function"],
                           "driver": p["driver"], "endpoints_fixed": len(p["fixed"]),
                           "sinks_kept": p["kept"],
                           "sinks_moved": ["%s/%s (was %s)" % m for m in p["moves"]]}
                          for p in points],
        "cells_added": dict(sorted(added.items())),
        "cells_removed": {"by_master": dict(sorted(removed.items())),
                          "names": [n for n, _ in eco.removed]},
        "pins_reconnected": len(eco.connects) + len(eco.moves),
        "sinks_moved": len(eco.moves),
        "verification": {"patterns": VERIFY_WIDTH, "seed": VERIFY_SEED,
                         "endpoints_compared": len(compared), "mismatches": len(mismatches),
                         "mismatch_names": mismatches[:50], "without_counterpart": unmatched[:50],
                         "changed_endpoints_exercised": len(exercised),
                         "new_flop_d_match": new_flops_match, "directed": directed,
                         "fanout_endpoints_behind_moved_sinks": len(covered)},
        "run_time_s": round(time.time() - started, 1),
    }
    with open(os.path.join(out_dir, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=2)
    say("cells added %s, removed %s, pins reconnected %d, %.1f s" % (
        dict(added), dict(removed), summary["pins_reconnected"], summary["run_time_s"]))
    if mismatches or not new_flops_match:
        raise SystemExit("verification failed")


if __name__ == "__main__":
    main()
