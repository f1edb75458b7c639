# ============================================================================
#  holes.py    Holes in the routed metal below the minimum hole area
# ============================================================================

# The detailed router does not check the minimum area of a hole enclosed by
# metal (rules m1.7 to m5.7). A net that loops around a small gap leaves
# such a hole, as one net did in met3 in run S7. This script reads a DEF
# with the LEFs, merges each routing layer's wires and vias (cell and SRAM
# layouts are left out: their own holes are the kit's), and lists every
# hole below the rule's area with the one net that encloses it, split into
# rectangles in um. A hole whose ring holds wires of more than one net,
# or of none, is reported and counts as a fault.
#
#   klayout -zz -r flow/holes.py    with HOLES_DEF_IN, HOLES_OUT, TECH_LEF,
#                                   SC_LEF, FLOW_SRAM_LEFS and PLATFORM_DIR
#
# It writes HOLES_OUT ("net layer x1 y1 x2 y2" per rectangle, um) and exits with
# 1 on a fault. Run with HOLES_EXPECT_NONE=1 it exits with 1 on any hole, as
# the check of a layout that should have none.

import os
import sys

import klayout.db as db

# Minimum hole area per routing layer (um2), GDS layer and datatype
RULES = {
    "met1": ((68, 20), 0.14),
    "met2": ((69, 20), 0.14),
    "met3": ((70, 20), 0.20),
    "met4": ((71, 20), 0.20),
    "met5": ((72, 20), 0.14),
}
NET_PROPERTY = "net"


def reader_options(lef_files, technology_file):
    # The kit's technology maps LEF layers to GDS layers; its LEF paths
    # count from the DEF's folder, so every LEF is given by its full path.
    technology = db.Technology()
    technology.load(technology_file)
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.read_lef_with_def = False
    lefdef.lef_files = lef_files
    lefdef.produce_net_names = True
    lefdef.net_property_name = NET_PROPERTY
    # Wires and vias on the drawing datatype, as the GDS has them
    lefdef.produce_routing = True
    lefdef.produce_via_geometry = True
    lefdef.produce_special_routing = True
    return options


def find_holes(layout, top, macro_names):
    """Return (holes, faults): holes as (net, layer, [boxes in dbu]) tuples."""
    holes = []
    faults = []
    skip = [layout.cell(name).cell_index() for name in macro_names
            if layout.cell(name) is not None]
    for name, ((number, datatype), limit) in RULES.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        iterator = db.RecursiveShapeIterator(layout, top, index)
        if skip:
            iterator.unselect_cells(skip)
        metal = db.Region(iterator)
        metal.merge()
        limit_dbu = round(limit / (layout.dbu * layout.dbu))
        for hole in metal.holes().each():
            if hole.area() >= limit_dbu:
                continue
            box = hole.bbox()
            # Nets of the shapes that touch the hole
            probe = box.enlarged(1, 1)
            nets = set()
            touch = db.RecursiveShapeIterator(layout, top, index, probe, False)
            if skip:
                touch.unselect_cells(skip)
            while not touch.at_end():
                # Vias come as instances without a net name; a via's pad
                # touches only its own net's wires, so the wires name it.
                value = touch.shape().property(NET_PROPERTY)
                if value is not None:
                    nets.add(value)
                touch.next()
            area = hole.area() * layout.dbu * layout.dbu
            where = "%s %.3f um2 at %.3f %.3f" % (name, area, box.center().x * layout.dbu,
                                                  box.center().y * layout.dbu)
            if len(nets) != 1:
                faults.append("%s: enclosed by nets %s" % (where, sorted(str(n) for n in nets)))
                continue
            net = nets.pop()
            boxes = [piece.bbox() for piece in db.Region(hole).decompose_trapezoids()] \
                if not hole.is_box() else [box]
            holes.append((net, name, boxes, where))
    return holes, faults


def lef_macro_names(lef_files):
    names = []
    for path in lef_files:
        with open(path) as text:
            for line in text:
                words = line.split()
                if len(words) == 2 and words[0] == "MACRO":
                    names.append(words[1])
    return names


def main():
    env = os.environ
    lef_files = [os.path.abspath(name) for name in
                 [env["TECH_LEF"], env["SC_LEF"]] + env["FLOW_SRAM_LEFS"].split()]
    layout = db.Layout()
    layout.read(env["HOLES_DEF_IN"],
                reader_options(lef_files, os.path.join(env["PLATFORM_DIR"], "sky130hd.lyt")))
    top = layout.top_cell()
    holes, faults = find_holes(layout, top, lef_macro_names(lef_files[1:]))
    with open(env["HOLES_OUT"], "w") as out:
        for net, layer, boxes, where in holes:
            print("hole  %s, net %s" % (where, net))
            for box in boxes:
                out.write("%s %s %.4f %.4f %.4f %.4f\n" % (
                    net, layer, box.left * layout.dbu, box.bottom * layout.dbu,
                    box.right * layout.dbu, box.top * layout.dbu))
    for fault in faults:
        print("fault " + fault)
    print("holes below the minimum area %d, faults %d" % (len(holes), len(faults)))
    if faults or (holes and env.get("HOLES_EXPECT_NONE") == "1"):
        sys.exit(1)


if __name__ == "__main__":
    main()
