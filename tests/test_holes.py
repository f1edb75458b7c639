# ============================================================================
#  test_holes.py    Checks of the small-hole finder (flow/holes.py)
# ============================================================================

# Small layouts built here: rings of routed metal with net names, as the
# DEF reader gives them, around holes below and above the rule's area.

import pathlib
import sys

import klayout.db as db

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))

import holes  # noqa: E402


def ring(layout, cell, layer, inner, width, nets):
    """Four boxes around the square hole 'inner' (um); nets per side."""
    x1, y1, x2, y2 = inner
    sides = [
        (x1 - width, y1 - width, x2 + width, y1),   # bottom
        (x1 - width, y2, x2 + width, y2 + width),   # top
        (x1 - width, y1, x1, y2),                   # left
        (x2, y1, x2 + width, y2),                   # right
    ]
    for (left, bottom, right, top), net in zip(sides, nets):
        box = db.DBox(left, bottom, right, top).to_itype(layout.dbu)
        properties = layout.properties_id([[holes.NET_PROPERTY, net]])
        cell.shapes(layer).insert(box, properties)


def make(layer_number=70):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("top")
    layer = layout.layer(layer_number, 20)
    return layout, top, layer


def test_small_met3_hole_is_listed_with_its_net():
    layout, top, layer = make(70)
    # 0.315 x 0.305 um, as in run S7 (0.096 um2 against 0.2)
    ring(layout, top, layer, (747.835, 1491.865, 748.150, 1492.170), 0.3, ["_0261_"] * 4)
    found, faults = holes.find_holes(layout, top, [])
    assert faults == []
    assert len(found) == 1
    net, name, boxes, _ = found[0]
    assert (net, name) == ("_0261_", "met3")
    assert [(b.left, b.bottom, b.right, b.top) for b in boxes] == [(747835, 1491865, 748150, 1492170)]


def test_hole_at_the_rule_area_is_not_listed():
    layout, top, layer = make(70)
    # 0.5 x 0.4 um = 0.2 um2, the met3 limit itself
    ring(layout, top, layer, (10.0, 10.0, 10.5, 10.4), 0.3, ["a"] * 4)
    found, faults = holes.find_holes(layout, top, [])
    assert found == [] and faults == []


def test_met1_uses_its_own_limit():
    layout, top, layer = make(68)
    # 0.35 x 0.35 um = 0.1225 um2, below met1's 0.14
    ring(layout, top, layer, (5.0, 5.0, 5.35, 5.35), 0.17, ["b"] * 4)
    found, faults = holes.find_holes(layout, top, [])
    assert faults == []
    assert [(net, name) for net, name, _, _ in found] == [("b", "met1")]


def test_ring_of_two_nets_is_a_fault():
    layout, top, layer = make(70)
    ring(layout, top, layer, (1.0, 1.0, 1.3, 1.3), 0.3, ["a", "a", "a", "c"])
    found, faults = holes.find_holes(layout, top, [])
    assert found == []
    assert len(faults) == 1 and "'a'" in faults[0] and "'c'" in faults[0]


def test_ring_without_net_names_is_a_fault():
    layout, top, layer = make(70)
    for left, bottom, right, top_edge in [(0, 0, 1.0, 0.3), (0, 0.6, 1.0, 0.9),
                                          (0, 0.3, 0.35, 0.6), (0.65, 0.3, 1.0, 0.6)]:
        top.shapes(layer).insert(db.DBox(left, bottom, right, top_edge).to_itype(layout.dbu))
    found, faults = holes.find_holes(layout, top, [])
    assert found == [] and len(faults) == 1
