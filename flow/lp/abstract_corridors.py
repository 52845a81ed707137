#!/usr/bin/env python3
"""The respin's abstract, with the corridors of the top's edge wires as a finer abstract shows them.

Usage: abstract_corridors.py COARSE.lef FINE.lef TOP_EDGE.tcl HALO PIN_KEEP OUT.lef

COARSE and FINE are the same partition's abstract, written with the shapes near the
edges grown to merge by the default factor and by a smaller one. The respin keeps its
wiring clear of the top's wires inside its edge band (the shapes of TOP_EDGE.tcl), and
the coarse abstract's merged obstructions close those corridors again where respin
wires run on both sides of a top wire, so a top that is checked against the abstract
sees a short where the real shapes keep their spacing. Within HALO um of each corridor
shape, on its layer, the obstructions are the fine abstract's; elsewhere the coarse
one's. Around a signal pin whose shape comes within PIN_KEEP um of such a halo there is
no obstruction within PIN_KEEP um of the pin: the fine abstract's shapes reach the pin,
where a top wire that ends on it would break the end-of-line keepout, and a coarse
obstruction cut at the halo's edge can stop just short of the pin, closer to the wire
on it than the spacing. The rest of the abstract (header, pins, other layers) is the
coarse one's. So near those pins the abstract shows less metal than the respin has.
Fails on a statement of either OBS section that is not read, and on abstracts that
differ outside their OBS sections.
"""
import re
import sys


def fail(text):
    print(f"FAIL abstract_corridors: {text}")
    sys.exit(1)


def read(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def split_obs(text, path):
    """The abstract's text before its OBS section, the section's rectangles by layer in
    order of appearance, and the text after it."""
    match = re.search(r"^(\s*)OBS\s*\n(.*?)^\s*END\s*\n", text, re.S | re.M)
    if not match:
        fail(f"no OBS section in {path}")
    indent = match.group(1).strip("\n")
    layers = {}
    order = []
    layer = None
    for line in match.group(2).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
            if layer not in layers:
                layers[layer] = []
                order.append(layer)
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer is not None:
            layers[layer].append(tuple(float(value) for value in words[1:5]))
        else:
            fail(f"{path}: OBS statement not read: {line.strip()}")
    return text[:match.start()], indent, order, layers, text[match.end():]


def pin_shapes(text):
    """Shapes of the signal pins by layer"""
    shapes = {}
    for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        body = pin.group(2)
        if re.search(r"\bUSE\s+(POWER|GROUND)\b", body):
            continue
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer:
                shapes.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return shapes


def corridors(path):
    shapes = re.findall(r"\{(M\d+) ([\d.]+) ([\d.]+) ([\d.]+) ([\d.]+)\}", read(path))
    if not shapes:
        fail(f"no edge wire shapes in {path}")
    result = {}
    for layer, *box in shapes:
        result.setdefault(layer, []).append(tuple(float(value) for value in box))
    return result


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def subtract(box, cutter):
    """box less cutter, as up to four rectangles"""
    if not overlap(box, cutter):
        return [box]
    x0, y0, x1, y1 = box
    cx0, cy0, cx1, cy1 = cutter
    pieces = []
    if cy0 > y0:
        pieces.append((x0, y0, x1, cy0))
    if cy1 < y1:
        pieces.append((x0, cy1, x1, y1))
    middle_y0, middle_y1 = max(y0, cy0), min(y1, cy1)
    if cx0 > x0:
        pieces.append((x0, middle_y0, cx0, middle_y1))
    if cx1 < x1:
        pieces.append((cx1, middle_y0, x1, middle_y1))
    return pieces


def subtract_all(boxes, cutters):
    for cutter in cutters:
        boxes = [piece for box in boxes for piece in subtract(box, cutter)]
    return boxes


def intersect_all(boxes, windows):
    """The parts of the boxes inside the union of the windows, without double cover"""
    result = []
    covered = []
    for window in windows:
        inside = [(max(b[0], window[0]), max(b[1], window[1]), min(b[2], window[2]), min(b[3], window[3]))
                  for b in boxes if overlap(b, window)]
        inside = subtract_all(inside, covered)
        result.extend(inside)
        covered.append(window)
    return result


def fmt(value):
    text = f"{value:.4f}".rstrip("0").rstrip(".")
    return text if text else "0"


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    coarse_path, fine_path, edge_path, halo_text, keep_text, out_path = sys.argv[1:]
    halo = float(halo_text)
    keep = float(keep_text)
    coarse_head, indent, order, coarse, coarse_tail = split_obs(read(coarse_path), coarse_path)
    fine_head, _, fine_order, fine, fine_tail = split_obs(read(fine_path), fine_path)
    if coarse_head != fine_head or coarse_tail != fine_tail:
        fail(f"{coarse_path} and {fine_path} differ outside their OBS sections")
    edges = corridors(edge_path)
    pins = pin_shapes(coarse_head)
    if not pins:
        fail(f"no signal pin shapes in {coarse_path}")
    for layer in edges:
        if layer not in coarse and layer not in fine:
            fail(f"edge wires on {layer}, which neither abstract obstructs")
    for layer in fine_order:
        if layer not in order:
            order.append(layer)
            coarse[layer] = []

    lines = [f"{indent}OBS"]
    replaced = 0
    cleared_pins = 0
    for layer in order:
        boxes = coarse[layer]
        if layer in edges:
            windows = [(x0 - halo, y0 - halo, x1 + halo, y1 + halo) for x0, y0, x1, y1 in edges[layer]]
            near_pins = [(x0 - keep, y0 - keep, x1 + keep, y1 + keep) for x0, y0, x1, y1 in pins.get(layer, [])]
            near_pins = [zone for zone in near_pins if any(overlap(zone, window) for window in windows)]
            fine_windows = [piece for window in windows for piece in subtract_all([window], near_pins)]
            cleared = windows + near_pins
            replaced += sum(1 for box in boxes if any(overlap(box, window) for window in cleared))
            cleared_pins += len(near_pins)
            boxes = subtract_all(boxes, cleared) + intersect_all(fine.get(layer, []), fine_windows)
        boxes = [box for box in boxes if box[2] > box[0] and box[3] > box[1]]
        if not boxes:
            continue
        lines.append(f"{indent}  LAYER {layer} ;")
        for box in boxes:
            lines.append(f"{indent}    RECT {' '.join(fmt(value) for value in box)} ;")
    lines.append(f"{indent}END")
    with open(out_path, "w") as handle:
        handle.write(coarse_head + "\n".join(lines) + "\n" + coarse_tail)
    total = sum(len(boxes) for boxes in coarse.values())
    print(f"abstract_corridors: {sum(len(v) for v in edges.values())} edge wire shapes, halo {halo} um, "
          f"none within {keep} um of {cleared_pins} of {sum(len(v) for v in pins.values())} signal pin shapes; "
          f"{replaced} of {total} coarse obstructions cut, the fine abstract's shapes taken within the halo; wrote {out_path}")


if __name__ == "__main__":
    main()
