# The top's own wires that lie inside a partition's outline, as a settings file for the
# respin, for klayout -zz -r.
# Variables (-rd): def (the top's routed DEF), lyt, lefs (technology first, the
# partition's abstract among them), macro (the partition's cell name), layers (space
# separated), grow (um), inward (um), gap (um), depth (um, the edge band), out (the Tcl file).
#
# The top's router reaches into a partition's edge band where the partition's abstract
# leaves room, to meet its pins. Those wires stay where they are when the partition is
# laid out again, so the respin keeps its own wires clear of them. Every instance of the
# partition is taken and moved into the partition's own frame; each piece of the union
# grows by a margin away from the pins, reaches out to the nearest edge and a little
# further inward, and is cut back
# to the gap from the partition's pins
# so that each pin stays open (a wire of the pin's own net that runs on past it is kept
# clear of too). The rectangles are written by layer. Supply wiring is left out: the
# supply pins do not move.

import hashlib

import pya

tech = pya.Technology()
tech.load(lyt)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.net_property_name = "NET"

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
dbu = layout.dbu
margin = int(round(float(grow) / dbu))
clear = int(round(float(gap) / dbu))
band = int(round(float(depth) / dbu))
deeper = int(round(float(inward) / dbu))

instances = [inst for inst in top.each_inst() if layout.cell(inst.cell_index).name == macro]
if not instances:
    raise RuntimeError("top_edge: no instance of %s in %s" % (macro, globals()["def"]))
for inst in instances:
    if inst.trans.rot != 0 or inst.trans.is_mirror():
        raise RuntimeError("top_edge: %s is placed turned or mirrored, which this script does not read" % macro)

# The outline and the pins from the abstract itself: the reader gives the macro's cell no
# shapes.
size = None
pin_boxes = {}
for path in lefs.split():
    text = open(path).read()
    start = text.find("MACRO %s\n" % macro)
    if start < 0:
        continue
    body = text[start:text.index("END %s\n" % macro, start)]
    words = body[body.index("SIZE"):].split()
    size = (float(words[1]), float(words[3]))
    in_pin = False
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PIN":
            in_pin = True
        elif words[0] == "OBS":
            in_pin = False
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and in_pin:
            x0, y0, x1, y1 = (int(round(float(value) / dbu)) for value in words[1:5])
            pin_boxes.setdefault(layer, pya.Region()).insert(pya.Box(x0, y0, x1, y1))
        elif words[0] == "POLYGON" and in_pin:
            raise RuntimeError("top_edge: pin polygons are not read (%s)" % line.strip())
if size is None:
    raise RuntimeError("top_edge: no abstract of %s among the LEF files" % macro)
outline = pya.Box(0, 0, int(round(size[0] / dbu)), int(round(size[1] / dbu)))

# The partition's abstract covers each layer from its inside out to its outermost shape,
# so a respin wire between a top wire and the edge would cover the top wire in the
# abstract: each piece reaches out to its nearest edge.
# A piece in a corner reaches out to both edges: a wire along the north edge that ends
# on the east edge reached only east, and the abstract covered it. Each piece also
# reaches inward by a further distance, since the abstract merges the respin's shapes
# that lie closer than about that, and merged shapes just inside a top wire's end
# covered it (2 shorts at the west edge).
def reach(pieces):
    boxes = pya.Region()
    for polygon in pieces.each():
        box = polygon.bbox()
        gaps = [box.left - outline.left, outline.right - box.right, box.bottom - outline.bottom, outline.top - box.top]
        sides = [side for side, value in enumerate(gaps) if value < band] or [gaps.index(min(gaps))]
        x0, y0, x1, y1 = box.left, box.bottom, box.right, box.top
        if 0 in sides:
            x0, x1 = outline.left, x1 + deeper
        if 1 in sides:
            x0, x1 = x0 - deeper, outline.right
        if 2 in sides:
            y0, y1 = outline.bottom, y1 + deeper
        if 3 in sides:
            y0, y1 = y0 - deeper, outline.top
        boxes.insert(pya.Box(x0, y0, x1, y1))
    return boxes


rows = []
total = 0
for name in layers.split():
    number = int(name[1:]) * 10
    index = layout.find_layer(pya.LayerInfo(number, 0))
    if index is None:
        raise RuntimeError("top_edge: no layer %s in the top's layout" % name)
    shapes = top.begin_shapes_rec(index)
    shapes.unselect_all_cells()
    shapes.select_cells(top.name)
    shapes.select_cells("VIA*")
    shapes.select_cells("*via*")
    wires = pya.Region()
    while not shapes.at_end():
        shape = shapes.shape()
        cell = shapes.cell().name
        if shape.property("NET") not in ("VDD", "VSS") and "via6_7" not in cell:
            wires.insert(shape.polygon.transformed(shapes.trans()))
        shapes.next()
    inside = pya.Region()
    for inst in instances:
        frame = outline.transformed(inst.trans)
        near = wires & pya.Region(frame.enlarged(clear, clear))
        inside += near.transformed(inst.trans.inverted())
    # Each piece grows by the margin away from the pins: a respin wire at the least
    # spacing from a top wire broke the top's spacing rules at a line end, and a grown
    # piece beside a pin broke them against the pin. Near the pins the pieces keep their
    # size, as the top's router laid them beside the released pins.
    near_pins = pin_boxes.get(name, pya.Region()).sized(4 * clear)
    original = inside & pya.Region(outline)
    inside = ((inside.sized(margin) - near_pins) + (inside & near_pins)) & pya.Region(outline)
    # Near the pins the wires also reach out at their own width: a grown piece's reach
    # beside a pin is wide metal, whose spacing the pin need not keep.
    inside = (reach(inside) - near_pins) + (reach(original) & near_pins)
    if name in pin_boxes:
        inside -= pin_boxes[name].sized(clear)
    inside.merge()
    count = 0
    for polygon in inside.each():
        for piece in polygon.decompose_trapezoids(0):
            box = piece.bbox()
            if box.width() <= 0 or box.height() <= 0:
                continue
            rows.append("    {%s %.4f %.4f %.4f %.4f}" % (name, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
            count += 1
    print("top_edge: %s %d rectangles, %.3f um2" % (name, count, inside.area() * dbu * dbu))
    total += count

with open(out, "w") as handle:
    with open(globals()["def"], "rb") as source:
        digest = hashlib.sha256(source.read()).hexdigest()[:12]
    handle.write("# Generated by flow/lp/top_edge.py (make lp-edge-reference) from the top DEF with\n")
    handle.write("# per-layer scaling (sha256 %s): the top's signal wiring inside the partition's outline, in the partition's\n" % digest)
    handle.write("# frame, grown by %s um away from the pins, each reaching out to its nearest edge and %s um\n# further inward, cut back to %s um from the pins. Do not edit.\n" % (grow, inward, gap))
    handle.write("set top_edge_outline {%.3f %.3f}\n" % size)
    handle.write("set top_edge_shapes {\n%s\n}\n" % "\n".join(rows))
print("top_edge: wrote %d rectangles to %s" % (total, out))
