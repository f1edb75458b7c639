#!/usr/bin/env python3
# ============================================================================
#  lef_pins.py    Outline and pin shapes of the block's abstract
# ============================================================================

"""lef_pins.py table LEF > TABLE, or lef_pins.py compare TABLE LEF.

A table holds the outline and every pin's direction, use and port shapes.
Antenna figures follow the wiring inside the block and are left out.
"""

import sys


def fail(message):
    print(f"LEF-PINS FAIL {message}")
    sys.exit(1)


def read_lef(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = []
    macro = None
    pin = None
    layer = None
    in_port = False
    for number, line in enumerate(lines, 1):
        word = line.replace(";", " ").split()
        if not word:
            continue
        if word[0] == "MACRO":
            if macro is not None:
                fail(f"{path}:{number}: a second MACRO")
            macro = word[1]
        elif macro is None:
            continue
        elif pin is None and word[0] == "SIZE":
            rows.append(f"outline {macro} {float(word[1]):.3f} {float(word[3]):.3f}")
        elif pin is None and word[0] in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE"):
            rows.append(f"{word[0].lower()} {macro} {' '.join(word[1:])}")
        elif word[0] == "PIN":
            pin = word[1]
            attributes = {}
        elif pin is not None and word[0] in ("DIRECTION", "USE", "SHAPE"):
            attributes[word[0].lower()] = word[1]
        elif pin is not None and word[0] == "PORT":
            in_port = True
        elif in_port and word[0] == "LAYER":
            layer = word[1]
        elif in_port and word[0] == "RECT":
            if layer is None:
                fail(f"{path}:{number}: RECT before LAYER in pin {pin}")
            box = " ".join(f"{float(value):.3f}" for value in word[1:5])
            rows.append(f"shape {pin} {layer} {box}")
        elif in_port and word[0] in ("POLYGON", "VIA"):
            fail(f"{path}:{number}: {word[0]} in pin {pin} is not read")
        elif in_port and word[0] == "END":
            in_port = False
            layer = None
        elif pin is not None and word[0] == "END" and len(word) > 1 and word[1] == pin:
            if "direction" not in attributes:
                fail(f"{path}:{number}: pin {pin} has no DIRECTION")
            rows.append(f"pin {pin} {attributes['direction']} {attributes.get('use', 'SIGNAL')}")
            pin = None
    if macro is None:
        fail(f"{path}: no MACRO")
    if pin is not None:
        fail(f"{path}: pin {pin} does not end")
    if not any(row.startswith("outline") for row in rows):
        fail(f"{path}: no SIZE")
    if not any(row.startswith("pin ") for row in rows):
        fail(f"{path}: no PIN")
    return sorted(set(rows))


def read_table(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    rows = [line.strip() for line in lines if line.strip() and not line.startswith("#")]
    if not rows:
        fail(f"{path}: empty table")
    return sorted(set(rows))


if len(sys.argv) == 3 and sys.argv[1] == "table":
    print("\n".join(read_lef(sys.argv[2])))
elif len(sys.argv) == 4 and sys.argv[1] == "compare":
    reference = read_table(sys.argv[2])
    present = read_lef(sys.argv[3])
    missing = sorted(set(reference) - set(present))
    added = sorted(set(present) - set(reference))
    for row in missing[:20]:
        print(f"  only in {sys.argv[2]}: {row}")
    for row in added[:20]:
        print(f"  only in {sys.argv[3]}: {row}")
    pins = sum(1 for row in present if row.startswith("pin "))
    shapes = sum(1 for row in present if row.startswith("shape "))
    if missing or added:
        fail(f"{len(missing)} rows differ from the reference, {len(added)} are new")
    print(f"LEF-PINS PASS outline, {pins} pins and {shapes} pin shapes equal the reference")
else:
    fail("usage: lef_pins.py table LEF | lef_pins.py compare TABLE LEF")
