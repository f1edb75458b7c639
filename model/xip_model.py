# ============================================================================
#  xip_model.py    Transaction reference model of Sunchales-XIP
# ============================================================================

import copy
import itertools
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
#  Constants
# ----------------------------------------------------------------------------

RAM = 0
FLASH = 1

PORT_I = 0
PORT_D = 1
PORT_S = 2
PORT_WIDTH = {PORT_I: 4, PORT_D: 4, PORT_S: 8}

OKAY = "OKAY"
ERROR = "ERROR"

LINE_BYTES = 16
WB_LINE_BYTES = 32
SETS = 256
WAYS = 4
WB_ENTRIES = 64
WB_ROOM = 3
DEVICE_BYTES = 1 << 26

ID_VALUE = 0x5843_0100

REG_ID = 0x000
REG_CTRL = 0x004
REG_STATUS = 0x008
REG_FIFO_FLAGS = 0x00C
REG_RAM_TIMING = 0x010
REG_FLASH_TIMING = 0x014
REG_RAM_FIFO_LEVEL = 0x018
REG_FLASH_FIFO_LEVEL = 0x01C
REG_REGION_FIRST = 0x100
REG_REGION_LAST = 0x2FC

RESET_VALUES = {
    REG_RAM_TIMING:       12,
    REG_FLASH_TIMING:     (0xEE << 8) | 16,
    REG_RAM_FIFO_LEVEL:   (3 << 8) | 9,
    REG_FLASH_FIFO_LEVEL: (3 << 8) | 9,
}
WRITE_MASKS = {
    REG_RAM_TIMING:       0x0000_001F,
    REG_FLASH_TIMING:     0x0000_FF1F,
    REG_RAM_FIFO_LEVEL:   0x0000_1F1F,
    REG_FLASH_FIFO_LEVEL: 0x0000_1F1F,
}
REGION_MASKS = (0xFFFF_F000, 0xFFFF_F000, 0x03FF_F000, 0x0000_0001)


def region_index(device, window, region):
    return 16 * device + 8 * window + region


def region_address(device, window, region, word=0):
    return REG_REGION_FIRST + 0x10 * region_index(device, window, region) + 4 * word


# ----------------------------------------------------------------------------
#  Results
# ----------------------------------------------------------------------------

@dataclass
class Result:
    allowed: set = field(default_factory=set)
    paths: set = field(default_factory=set)

    @property
    def value(self):
        if len(self.allowed) != 1:
            raise ValueError(f"more than one allowed response: {sorted(self.allowed)}")
        return next(iter(self.allowed))

    def accepts(self, response):
        return tuple(response) in self.allowed


# ----------------------------------------------------------------------------
#  One consistent state of the block and its devices
# ----------------------------------------------------------------------------

class World:

    def __init__(self):
        self.ram = {}
        self.flash = {}
        self.reset()

    def reset(self):
        self.regs = dict(RESET_VALUES)
        self.region = [[0, 0, 0, 0] for _ in range(32)]
        for window in (0, 1):
            index = region_index(FLASH, window, 0)
            self.region[index] = [0x1000_0000, 0x13FF_F000, 0, 1]
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.lines = [[None] * WAYS for _ in range(SETS)]
        self.plru = [0] * SETS
        self.fills = {}
        self.entries = []
        self.fifo_sticky = 0

    # devices
    def memory(self, device):
        return self.ram if device == RAM else self.flash

    def device_byte(self, device, address):
        return self.memory(device).get(address % DEVICE_BYTES, 0)

    # remapping
    def remap(self, port, haddr):
        window = 0 if port == PORT_I else 1
        page = haddr >> 12
        for device in (RAM, FLASH):
            for number in range(8):
                base, limit, offset, enable = self.region[region_index(device, window, number)]
                if enable & 1 and base >> 12 <= page <= limit >> 12:
                    high = ((haddr >> 12) + (offset >> 12)) & 0x3FFF
                    return device, (high << 12) | (haddr & 0xFFF)
        return None

    # cache
    def _touch(self, index, way):
        bits = self.plru[index]
        if way < 2:
            bits = (bits | 1) & ~(1 << 1) if way == 0 else (bits | 1) | (1 << 1)
        else:
            bits = (bits & ~1) & ~(1 << 2) if way == 2 else (bits & ~1) | (1 << 2)
        self.plru[index] = bits

    def _victim(self, index):
        for way in range(WAYS):
            if self.tags[index][way] is None:
                return way
        bits = self.plru[index]
        if bits & 1:
            return 3 if not bits & 4 else 2
        return 1 if not bits & 2 else 0

    def cache_read(self, device, line):
        index = (line // LINE_BYTES) % SETS
        self._end_fills(device, index)
        tag = (device, line >> 12)
        for way in range(WAYS):
            if self.tags[index][way] == tag:
                self._touch(index, way)
                return self.lines[index][way], "hit"
        way = self._victim(index)
        data = bytes(self.device_byte(device, line + k) for k in range(LINE_BYTES))
        self.tags[index][way] = tag
        self.lines[index][way] = data
        self._touch(index, way)
        return data, "miss"

    def cache_invalidate_line(self, device, line):
        index = (line // LINE_BYTES) % SETS
        for way in range(WAYS):
            if self.tags[index][way] == (device, line >> 12):
                self.tags[index][way] = None
                self.lines[index][way] = None

    def cache_invalidate_all(self):
        self.tags = [[None] * WAYS for _ in range(SETS)]
        self.lines = [[None] * WAYS for _ in range(SETS)]
        for fill in self.fills.values():
            fill["stale"] = True

    # line fills
    def begin_fill(self, device, address):
        line = address & ~(LINE_BYTES - 1)
        index = (line // LINE_BYTES) % SETS
        self._end_fills(device, index)
        way = self._victim(index)
        self.tags[index][way] = None
        self.lines[index][way] = None
        data = bytes(self.device_byte(device, line + k) for k in range(LINE_BYTES))
        self.fills[device] = {"line": line, "index": index, "way": way, "data": data, "stale": False}

    def end_fill(self, device):
        fill = self.fills.pop(device, None)
        if fill is None:
            return
        index, way = fill["index"], fill["way"]
        if not fill["stale"]:
            self.tags[index][way] = (device, fill["line"] >> 12)
            self.lines[index][way] = fill["data"]
        self._touch(index, way)

    # A tag write may come at any time, so an access first ends the fills
    # that it could wait for (its device's engine) or take a way from (its
    # set). A drain waits for a RAM fill of either of its lines.
    def _end_fills(self, device=None, index=None, wb_line=None):
        for other, fill in list(self.fills.items()):
            if (other == device or fill["index"] == index
                    or (other == RAM and fill["line"] // WB_LINE_BYTES == wb_line)):
                self.end_fill(other)

    # write buffer
    def drain_oldest(self):
        entry = self.entries.pop(0)
        base = entry["line"] * WB_LINE_BYTES
        self._end_fills(wb_line=entry["line"])
        for k in range(WB_LINE_BYTES):
            if entry["mask"] >> k & 1:
                self.ram[base + k] = entry["data"][k]
        for half in (0, LINE_BYTES):
            self.cache_invalidate_line(RAM, base + half)

    def begin_drain(self):
        for entry in self.entries:
            if not entry["draining"]:
                self._end_fills(wb_line=entry["line"])
                entry["draining"] = True
                base = entry["line"] * WB_LINE_BYTES
                for half in (0, LINE_BYTES):
                    self.cache_invalidate_line(RAM, base + half)
                return

    def drain_all(self):
        while self.entries:
            self.drain_oldest()

    def post(self, address, data_bytes):
        line = address // WB_LINE_BYTES
        newest = None
        for entry in self.entries:
            if entry["line"] == line and not entry["draining"]:
                newest = entry
        if newest is None:
            newest = {"line": line, "mask": 0, "data": bytearray(WB_LINE_BYTES), "draining": False}
            self.entries.append(newest)
        for address_byte, value in data_bytes.items():
            offset = address_byte % WB_LINE_BYTES
            newest["data"][offset] = value
            newest["mask"] |= 1 << offset

    # transfers
    def read(self, port, haddr, size):
        width = PORT_WIDTH[port]
        mapped = self.remap(port, haddr)
        if mapped is None:
            return (ERROR, 0), "error"
        device, address = mapped
        word = address & ~(width - 1)
        line = word & ~(LINE_BYTES - 1)
        path = None

        if device == RAM:
            wb_line = word // WB_LINE_BYTES
            matches = [entry for entry in self.entries if entry["line"] == wb_line]
            if matches:
                newest = matches[-1]
                need = ((1 << width) - 1) << (word % WB_LINE_BYTES)
                if not newest["draining"] and newest["mask"] & need == need:
                    offset = word % WB_LINE_BYTES
                    data = bytes(newest["data"][offset:offset + width])
                    return (OKAY, int.from_bytes(data, "little")), "forward"
                while any(entry["line"] == wb_line for entry in self.entries):
                    self.drain_oldest()
                path = "stall"

        content, lookup = self.cache_read(device, line)
        offset = word - line
        data = content[offset:offset + width]
        return (OKAY, int.from_bytes(data, "little")), path or lookup

    def write(self, port, haddr, size, hwdata):
        width = PORT_WIDTH[port]
        if port == PORT_I:
            return (ERROR, 0), "error"
        mapped = self.remap(port, haddr)
        if mapped is None or mapped[0] == FLASH:
            return (ERROR, 0), "error"
        address = mapped[1]
        path = "posted"
        while WB_ENTRIES - len(self.entries) < WB_ROOM:
            self.drain_oldest()
            path = "wait"
        lane = haddr & (width - 1)
        count = 1 << size
        data_bytes = {}
        for k in range(count):
            data_bytes[address + k] = (hwdata >> (8 * (lane + k))) & 0xFF
        self.post(address, data_bytes)
        return (OKAY, 0), path

    # registers
    def apb_read(self, paddr):
        address = paddr & 0xFFC
        if address == REG_ID:
            return {(ID_VALUE, 0)}
        if address == REG_CTRL:
            return {(0, 0)}
        if address == REG_STATUS:
            return self._status()
        if address == REG_FIFO_FLAGS:
            return {(self._fifo_flags(), 0)}
        if address in WRITE_MASKS:
            return {(self.regs[address], 0)}
        if REG_REGION_FIRST <= address <= REG_REGION_LAST:
            index, word = (address - REG_REGION_FIRST) // 16, (address // 4) % 4
            return {(self.region[index][word], 0)}
        return {(0, 1)}

    def apb_write(self, paddr, pwdata):
        address = paddr & 0xFFC
        pwdata &= 0xFFFF_FFFF
        if address in (REG_ID, REG_STATUS):
            return 0
        if address == REG_CTRL:
            if pwdata & 1:
                self.cache_invalidate_all()
            return 0
        if address == REG_FIFO_FLAGS:
            self.fifo_sticky &= ~(pwdata & 0x0303)
            return 0
        if address in WRITE_MASKS:
            self.regs[address] = pwdata & WRITE_MASKS[address]
            return 0
        if REG_REGION_FIRST <= address <= REG_REGION_LAST:
            index, word = (address - REG_REGION_FIRST) // 16, (address // 4) % 4
            self.region[index][word] = pwdata & REGION_MASKS[word]
            return 0
        return 1

    def _status(self):
        # Drains run on their own, so any smaller count may be read.
        used = len(self.entries)
        allowed = set()
        for count in range(used + 1):
            for ram_busy in ((0, 1) if used else (0,)):
                value = (ram_busy << 16) | (count << 8) | (1 if count == 0 else 0)
                allowed.add((value, 0))
        return allowed

    def _fifo_flags(self):
        value = self.fifo_sticky
        for shift, register in ((0, REG_RAM_FIFO_LEVEL), (8, REG_FLASH_FIFO_LEVEL)):
            almost_full = self.regs[register] & 0x1F
            value |= (1 if almost_full == 0 else 0) << (shift + 2)
            value |= 1 << (shift + 3)
        return value


# ----------------------------------------------------------------------------
#  Reference model
# ----------------------------------------------------------------------------

class XipModel:
    """Every operation returns the set of responses the block may give.

    Where the interface leaves the order free the model keeps every
    consistent state, and observe() drops the states that a response rules
    out.
    """

    def __init__(self):
        self.worlds = [World()]

    # devices
    def load(self, device, address, data):
        for world in self.worlds:
            memory = world.memory(device)
            for k, value in enumerate(data):
                memory[(address + k) % DEVICE_BYTES] = value

    def device_bytes(self, device, address, count):
        contents = {bytes(world.device_byte(device, address + k) for k in range(count))
                    for world in self.worlds}
        return contents

    def reset(self):
        for world in self.worlds:
            world.reset()
        self._merge()

    def drain(self):
        for world in self.worlds:
            world.drain_all()
        self._merge()

    def begin_drain(self):
        for world in self.worlds:
            world.begin_drain()

    def begin_fill(self, device, address):
        for world in self.worlds:
            world.begin_fill(device, address % DEVICE_BYTES)

    def end_fill(self, device):
        for world in self.worlds:
            world.end_fill(device)

    # single transfers
    def ahb_read(self, port, haddr, size):
        return self._run([("read", port, haddr, size)])[0]

    def ahb_write(self, port, haddr, size, hwdata):
        return self._run([("write", port, haddr, size, hwdata)])[0]

    def apb_read(self, paddr):
        return self._run([("apb_read", paddr)])[0]

    def apb_write(self, paddr, pwdata):
        return self._run([("apb_write", paddr, pwdata)])[0]

    # transfers that meet in one cycle, in any order
    def concurrent(self, operations):
        return self._run(operations, free=True)

    def observe(self, responses):
        """Keep only the states in which every response was possible."""
        keep = []
        for world, outcome in zip(self.worlds, self._last):
            if all(response in allowed for response, allowed in zip(map(tuple, responses), outcome)):
                keep.append(world)
        if not keep:
            raise AssertionError("no state of the model gives these responses")
        self.worlds = keep

    # internals
    def _run(self, operations, free=False):
        for operation in operations:
            _check(operation)
        orders = itertools.permutations(range(len(operations))) if free else [range(len(operations))]
        orders = list(orders)
        new_worlds, outcomes = [], []
        results = [Result() for _ in operations]
        for world in self.worlds:
            for order in orders:
                trial = copy.deepcopy(world) if len(orders) > 1 or len(self.worlds) > 1 else world
                allowed = [None] * len(operations)
                for position in order:
                    allowed[position], path = _apply(trial, operations[position])
                    results[position].paths.add(path)
                for position, options in enumerate(allowed):
                    results[position].allowed |= options
                new_worlds.append(trial)
                outcomes.append(allowed)
        self.worlds = new_worlds
        self._last = outcomes
        return results

    def _merge(self):
        unique = []
        for world in self.worlds:
            if not any(_same(world, other) for other in unique):
                unique.append(world)
        self.worlds = unique


def _same(first, second):
    return first.__dict__ == second.__dict__


def _check(operation):
    kind = operation[0]
    if kind in ("read", "write"):
        port, haddr, size = operation[1:4]
        if port not in PORT_WIDTH:
            raise ValueError(f"no port {port}")
        if size > 3 or (1 << size) > PORT_WIDTH[port]:
            raise ValueError(f"size {size} is not allowed on port {port}")
        if haddr % (1 << size):
            raise ValueError(f"address {haddr:#x} is not aligned to size {size}")


def _apply(world, operation):
    kind = operation[0]
    if kind == "read":
        response, path = world.read(*operation[1:])
        return {response}, path
    if kind == "write":
        response, path = world.write(*operation[1:])
        return {response}, path
    if kind == "apb_read":
        return world.apb_read(operation[1]), "apb"
    if kind == "apb_write":
        return {(0, world.apb_write(*operation[1:]))}, "apb"
    raise ValueError(f"unknown operation {kind}")
