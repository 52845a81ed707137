#!/usr/bin/env python3
"""Spacing of a drop-in partition's own wiring to the top's wires inside its outline.

Usage: edge_spacing.py PART.def TOP.def TECH.lef MACRO [--window UM] [--out REPORT]

The top's signal wiring (its NETS, not its supply) that lies inside or within the window
of each placed instance of MACRO is moved into the partition's frame and measured against
every shape of the partition's DEF on the same layer: signal wires and vias, pins and
supply wiring. Shapes of one net (a top net and the partition net of the pin that it
meets) are not measured against each other. A place is one partition net on one layer
of one instance, with its smallest spacing to a top wire of another net; every place
closer than the window is reported. The cells' and banks' own shapes are not read, as
the top's wires inside the outline lie on M3 and above. The required spacing is the layer's SPACING, or
its SPACINGTABLE entry for the wider of the two shapes, from the technology LEF; end of
line and corner rules are not measured. Fails on a short, on a spacing below the rule,
on an instance placed turned or mirrored, and on any statement of either DEF or the LEF
that is not read.
"""
import math
import re
import sys
from collections import defaultdict

ORIENTATIONS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def fail(text):
    print(f"FAIL edge_spacing: {text}")
    sys.exit(1)


def read_file(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


# Technology: routing layers, their rules and the fixed vias

def read_tech(path):
    lines = [line.split("#")[0] for line in read_file(path).splitlines()]
    layers = {}
    vias = {}
    index = 0
    while index < len(lines):
        words = lines[index].split()
        if words[:1] == ["PROPERTYDEFINITIONS"]:
            while lines[index].split()[:2] != ["END", "PROPERTYDEFINITIONS"]:
                index += 1
        elif len(words) == 2 and words[0] == "LAYER":
            name = words[1]
            end = index + 1
            while lines[end].split() != ["END", name]:
                end += 1
            text = re.sub(r'"[^"]*"', " ", " ".join(lines[index + 1:end]))
            kind = re.search(r"\bTYPE\s+(\w+)", text)
            width = re.search(r"\bWIDTH\s+([\d.]+)\s*;", text)
            if kind and kind.group(1) == "ROUTING":
                if not width:
                    fail(f"layer {name} has no WIDTH in {path}")
                layers[name] = {"name": name, "text": text, "width": float(width.group(1))}
            index = end
        elif len(words) >= 2 and words[0] == "VIA":
            name = words[1]
            end = index + 1
            shapes = []
            layer = None
            while lines[end].split() != ["END", name]:
                parts = lines[end].replace(";", " ").split()
                if parts and parts[0] == "LAYER":
                    layer = parts[1]
                elif parts and parts[0] == "RECT":
                    x0, y0, x1, y1 = (float(value) for value in parts[1:5])
                    shapes.append((layer, x0, y0, x1, y1))
                elif parts and parts[0] != "RESISTANCE":
                    fail(f"unread line of via {name} in {path}: {lines[end].strip()}")
                end += 1
            vias[name] = ("um", shapes)
            index = end
        index += 1
    if not layers:
        fail(f"no routing layers in {path}")
    return layers, vias


def spacing_rule(layer):
    """The layer's SPACING and its wide-metal table, read when the layer is first measured."""
    if "spacing" in layer:
        return layer
    name, text = layer["name"], layer["text"]
    spacing = re.search(r"\bSPACING\s+([\d.]+)\s*;", text)
    if not spacing:
        fail(f"layer {name} has no SPACING")
    layer["spacing"] = float(spacing.group(1))
    layer["table"] = []
    match = re.search(r"\bSPACINGTABLE\s+PARALLELRUNLENGTH\s+([\d.]+)\s+((?:WIDTH\s+[\d.]+\s+[\d.]+\s*)+);", text)
    if "SPACINGTABLE" in text and not match:
        fail(f"layer {name}: a spacing table with more than one parallel run is not read")
    if match:
        if float(match.group(1)) != 0.0:
            fail(f"layer {name}: a spacing table with a parallel run above zero is not read")
        for least, value in re.findall(r"WIDTH\s+([\d.]+)\s+([\d.]+)", match.group(2)):
            layer["table"].append((float(least), float(value)))
    return layer


def required_spacing(rule, width):
    needed = rule["spacing"]
    for least, value in rule["table"]:
        if width >= least - 1e-9:
            needed = max(needed, value)
    return needed


# DEF reading

def statements(text):
    """Yield the statements of a DEF section body, split on ';' outside quotes."""
    for statement in text.split(";"):
        words = statement.split()
        if words:
            yield words


def section(text, name, path, required=True):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}\b", text, re.S | re.M)
    if not match:
        if required:
            fail(f"no {name} section in {path}")
        return ""
    return match.group(1)


def orient_box(box, orientation):
    """A box of a shape placed with the given orientation, from the shape's own frame."""
    if orientation not in ORIENTATIONS:
        fail(f"unknown orientation {orientation}")
    x0, y0, x1, y1 = box
    points = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in points:
        if orientation == "N":
            moved.append((x, y))
        elif orientation == "S":
            moved.append((-x, -y))
        elif orientation == "E":
            moved.append((-y, x))
        elif orientation == "W":
            moved.append((y, -x))
        elif orientation == "FN":
            moved.append((-x, y))
        elif orientation == "FS":
            moved.append((x, -y))
        elif orientation == "FE":
            moved.append((y, x))
        elif orientation == "FW":
            moved.append((-y, -x))
    xs = [point[0] for point in moved]
    ys = [point[1] for point in moved]
    return (min(xs), min(ys), max(xs), max(ys))


class Design:
    def __init__(self, path, routing, tech_vias, special):
        self.path = path
        text = read_file(path)
        units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
        if not units or not die:
            fail(f"no UNITS or rectangular DIEAREA in {path}")
        self.scale = 1.0 / int(units.group(1))
        self.die = tuple(int(value) * self.scale for value in die.groups())
        self.routing = routing
        self.vias = dict(tech_vias)
        self.read_vias(section(text, "VIAS", path, required=False))
        self.rules = self.read_rules(section(text, "NONDEFAULTRULES", path, required=False))
        self.components = self.read_components(section(text, "COMPONENTS", path))
        self.pins, self.pin_shapes = self.read_pins(section(text, "PINS", path, required=False))
        self.shapes = []
        self.connections = {}
        self.read_nets(section(text, "NETS", path), special=False)
        if special:
            self.read_nets(section(text, "SPECIALNETS", path, required=False), special=True)

    def read_vias(self, body):
        for words in statements(body):
            if words[0] != "-":
                fail(f"unread via statement in {self.path}: {' '.join(words)}")
            name = words[1]
            shapes = []
            if "VIARULE" in words:
                fields = {}
                index = 2
                while index < len(words):
                    if words[index] == "+":
                        key = words[index + 1]
                        values = []
                        index += 2
                        while index < len(words) and words[index] != "+":
                            values.append(words[index])
                            index += 1
                        fields[key] = values
                    else:
                        fail(f"unread via {name} in {self.path}")
                unread = set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}
                if unread:
                    fail(f"via {name} in {self.path} has fields that are not read: {sorted(unread)}")
                cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
                space_x, space_y = (int(value) for value in fields["CUTSPACING"])
                bottom_x, bottom_y, top_x, top_y = (int(value) for value in fields["ENCLOSURE"])
                rows, columns = (int(value) for value in fields["ROWCOL"])
                bottom, _, top = fields["LAYERS"]
                half_x = (columns * cut_x + (columns - 1) * space_x) / 2
                half_y = (rows * cut_y + (rows - 1) * space_y) / 2
                shapes.append((bottom, -half_x - bottom_x, -half_y - bottom_y, half_x + bottom_x, half_y + bottom_y))
                shapes.append((top, -half_x - top_x, -half_y - top_y, half_x + top_x, half_y + top_y))
            else:
                index = 2
                while index < len(words):
                    if words[index : index + 2] == ["+", "RECT"]:
                        layer = words[index + 2]
                        numbers = [int(value) for value in words[index + 3 : index + 11] if value not in "()"]
                        if len(numbers) != 4:
                            fail(f"unread rectangle of via {name} in {self.path}")
                        shapes.append((layer, *numbers))
                        index += 11
                    else:
                        fail(f"unread via {name} in {self.path}: {' '.join(words[index:index + 4])}")
            self.vias[name] = ("dbu", shapes)

    def via_boxes(self, name, x, y):
        if name not in self.vias:
            fail(f"via {name} of {self.path} is in neither the DEF nor the LEF")
        units, shapes = self.vias[name]
        factor = 1.0 if units == "um" else self.scale
        boxes = []
        for layer, x0, y0, x1, y1 in shapes:
            if layer in self.routing:
                boxes.append((layer, x + x0 * factor, y + y0 * factor, x + x1 * factor, y + y1 * factor))
        return boxes

    def read_rules(self, body):
        rules = {}
        for words in statements(body):
            if words[0] != "-":
                fail(f"unread rule in {self.path}: {' '.join(words)}")
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = int(words[index + 3]) * self.scale
            rules[words[1]] = widths
        return rules

    def read_components(self, body):
        components = {}
        for words in statements(body):
            if words[0] != "-":
                continue
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    x, y = int(words[index + 2]) * self.scale, int(words[index + 3]) * self.scale
                    components[words[1]] = (words[2], x, y, words[index + 5])
        return components

    def read_pins(self, body):
        pins = {}
        shapes = []
        for words in statements(body):
            if words[0] != "-":
                fail(f"unread pin statement in {self.path}: {' '.join(words)}")
            name = words[1]
            net = words[words.index("NET") + 1] if "NET" in words else name
            pins[name] = net
            # one or more ports, each with layers and a placement
            boxes = []
            place = None
            index = 2
            while index < len(words):
                word = words[index]
                if word == "PORT":
                    self.place_pin(name, net, boxes, place, shapes)
                    boxes, place = [], None
                elif word == "LAYER":
                    step = 1
                    if words[index + 2] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                        step = 3
                    numbers = [int(value) for value in words[index + step + 1 : index + step + 9] if value not in "()"]
                    boxes.append((words[index + 1], *numbers[:4]))
                    index += step + 6
                elif word in ("PLACED", "FIXED", "COVER"):
                    place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
                    index += 5
                elif word in ("POLYGON", "VIA"):
                    fail(f"pin {name} of {self.path} has a {word}, which is not read")
                index += 1
            self.place_pin(name, net, boxes, place, shapes)
        return pins, shapes

    def place_pin(self, name, net, boxes, place, shapes):
        if not boxes:
            return
        if place is None:
            fail(f"pin {name} of {self.path} has shapes without a placement")
        x, y, orientation = place
        for layer, x0, y0, x1, y1 in boxes:
            if layer not in self.routing:
                continue
            ox0, oy0, ox1, oy1 = orient_box((x0, y0, x1, y1), orientation)
            shapes.append((layer, (x + ox0) * self.scale, (y + oy0) * self.scale, (x + ox1) * self.scale,
                           (y + oy1) * self.scale, net))

    def read_nets(self, body, special):
        for words in statements(body):
            if words[0] != "-":
                fail(f"unread net statement in {self.path}: {' '.join(words[:6])}")
            net = words[1]
            if not special:
                members = []
                index = 2
                while index < len(words) and words[index] == "(":
                    members.append((words[index + 1], words[index + 2]))
                    index += 4 if words[index + 3] == ")" else 5
                self.connections[net] = members
            rule = None
            if "NONDEFAULTRULE" in words:
                rule = self.rules.get(words[words.index("NONDEFAULTRULE") + 1])
                if rule is None:
                    fail(f"net {net} of {self.path} names a rule that the DEF does not hold")
            start = None
            for index, word in enumerate(words):
                if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and index > 0 and words[index - 1] == "+":
                    start = index + 1
                    break
            if start is None:
                continue
            end = len(words)
            for index in range(start, len(words)):
                if words[index] == "+" and words[index + 1] not in ("SHAPE", "MASK", "ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    end = index
                    break
            self.read_wiring(net, words[start:end], rule, special)

    def read_wiring(self, net, words, rule, special):
        pieces = []
        current = []
        for word in words:
            if word == "NEW" or (word in ("ROUTED", "FIXED", "COVER", "NOSHIELD") and current and current[-1] == "+"):
                if current and current[-1] == "+":
                    current.pop()
                pieces.append(current)
                current = []
            else:
                current.append(word)
        pieces.append(current)
        for piece in pieces:
            if piece:
                self.read_piece(net, piece, rule, special)

    def read_piece(self, net, words, rule, special):
        layer = words[0]
        if layer not in self.routing:
            fail(f"net {net} of {self.path} is routed on {layer}, which is not a routing layer")
        index = 1
        width = self.routing[layer]["width"]
        if rule and layer in rule:
            width = rule[layer]
        if special:
            if index >= len(words) or not words[index].lstrip("-").isdigit():
                fail(f"special wiring of {net} in {self.path} has no width: {' '.join(words)}")
            width = int(words[index]) * self.scale
            index += 1
        point = None
        previous_extension = None
        while index < len(words):
            word = words[index]
            if word == "TAPER":
                width = self.routing[layer]["width"]
                index += 1
            elif word == "+" and words[index + 1] == "SHAPE":
                index += 3
            elif word == "+" and words[index + 1] == "MASK":
                index += 3
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1 : close]
                if len(values) not in (2, 3):
                    fail(f"unread point of {net} in {self.path}: {' '.join(values)}")
                x = point[0] if values[0] == "*" else int(values[0]) * self.scale
                y = point[1] if values[1] == "*" else int(values[1]) * self.scale
                if special:
                    extension = 0.0
                else:
                    extension = width / 2 if len(values) == 2 else int(values[2]) * self.scale
                if point is not None and previous_extension is not None:
                    self.add_segment(net, layer, point, (x, y), width, previous_extension, extension)
                point = (x, y)
                previous_extension = extension
                index = close + 1
            elif word == "RECT":
                numbers = [int(value) * self.scale for value in words[index + 2 : index + 6]]
                if words[index + 1] != "(" or words[index + 6] != ")" or point is None:
                    fail(f"unread rectangle of {net} in {self.path}")
                self.shapes.append((layer, point[0] + numbers[0], point[1] + numbers[1], point[0] + numbers[2],
                                    point[1] + numbers[3], net))
                index += 7
            elif word == "VIRTUAL":
                close = words.index(")", index)
                values = words[index + 2 : close]
                point = (point[0] if values[0] == "*" else int(values[0]) * self.scale,
                         point[1] if values[1] == "*" else int(values[1]) * self.scale)
                previous_extension = None
                index = close + 1
            elif word == "MASK":
                index += 2
            elif word == "DO":
                fail(f"via array of {net} in {self.path} is not read")
            elif point is not None and (word in self.vias):
                boxes = self.via_boxes(word, *point)
                for box in boxes:
                    self.shapes.append((*box, net))
                others = [box[0] for box in boxes if box[0] != layer]
                if others and index + 1 < len(words) and words[index + 1] == "(":
                    layer = others[0]
                    width = self.routing[layer]["width"]
                    if rule and layer in rule:
                        width = rule[layer]
                    if special:
                        fail(f"special wiring of {net} in {self.path} goes on past a via")
                index += 1
            else:
                fail(f"unread word '{word}' in the wiring of {net} in {self.path}")

    def add_segment(self, net, layer, start, end, width, start_extension, end_extension):
        (x0, y0), (x1, y1) = start, end
        half = width / 2
        if y0 == y1:
            if x1 < x0:
                x0, x1, start_extension, end_extension = x1, x0, end_extension, start_extension
            box = (x0 - start_extension, y0 - half, x1 + end_extension, y0 + half)
        elif x0 == x1:
            if y1 < y0:
                y0, y1, start_extension, end_extension = y1, y0, end_extension, start_extension
            box = (x0 - half, y0 - start_extension, x0 + half, y1 + end_extension)
        else:
            fail(f"diagonal wire of {net} in {self.path}")
        self.shapes.append((layer, *box, net))


# Geometry

def distance(a, b):
    dx = max(b[0] - a[2], a[0] - b[2], 0.0)
    dy = max(b[1] - a[3], a[1] - b[3], 0.0)
    return math.hypot(dx, dy)


def overlaps(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-9 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-9


def shape_width(box):
    return min(box[2] - box[0], box[3] - box[1])


def main():
    arguments = sys.argv[1:]
    window = 0.2
    out = None
    if "--window" in arguments:
        position = arguments.index("--window")
        window = float(arguments[position + 1])
        del arguments[position : position + 2]
    if "--out" in arguments:
        position = arguments.index("--out")
        out = arguments[position + 1]
        del arguments[position : position + 2]
    if len(arguments) != 4:
        sys.exit(__doc__)
    part_path, top_path, tech_path, macro = arguments

    routing, tech_vias = read_tech(tech_path)
    top = Design(top_path, routing, tech_vias, special=False)
    part = Design(part_path, routing, tech_vias, special=True)
    width = part.die[2] - part.die[0]
    height = part.die[3] - part.die[1]
    if part.die[0] != 0 or part.die[1] != 0:
        fail(f"the partition's die area in {part_path} does not start at the origin")

    instances = {name: entry for name, entry in top.components.items() if entry[0] == macro}
    if not instances:
        fail(f"no instance of {macro} in {top_path}")
    for name, (_, _, _, orientation) in instances.items():
        if orientation != "N":
            fail(f"{name} is placed {orientation}, which this check does not read")

    # Each top net that meets a pin of an instance carries the partition net of that pin.
    own_nets = defaultdict(dict)
    for net, members in top.connections.items():
        for instance, pin in members:
            if instance in instances:
                if pin not in part.pins:
                    fail(f"{top_path} connects {instance}/{pin}, which the partition's DEF has no pin for")
                own_nets[instance][net] = part.pins[pin]

    # The top's wires near each instance, in the partition's frame
    near = {}
    for instance, (_, origin_x, origin_y, _) in sorted(instances.items()):
        wires = []
        for layer, x0, y0, x1, y1, net in top.shapes:
            box = (x0 - origin_x, y0 - origin_y, x1 - origin_x, y1 - origin_y)
            if box[2] < -window or box[0] > width + window or box[3] < -window or box[1] > height + window:
                continue
            wires.append((layer, box, net, own_nets[instance].get(net)))
        near[instance] = wires

    # The partition's shapes that come within the window of any of them, by a coarse grid
    cell = 2.0
    grid = defaultdict(list)
    for instance, wires in near.items():
        for number, (layer, box, net, own) in enumerate(wires):
            for gx in range(int((box[0] - window) // cell), int((box[2] + window) // cell) + 1):
                for gy in range(int((box[1] - window) // cell), int((box[3] + window) // cell) + 1):
                    grid[(layer, gx, gy)].append((instance, number))
    places = {}
    shorts = []
    for layer, x0, y0, x1, y1, net in part.shapes + part.pin_shapes:
        box = (x0, y0, x1, y1)
        candidates = set()
        for gx in range(int(x0 // cell), int(x1 // cell) + 1):
            for gy in range(int(y0 // cell), int(y1 // cell) + 1):
                candidates.update(grid.get((layer, gx, gy), ()))
        for instance, number in sorted(candidates):
            _, wire, top_net, own = near[instance][number]
            if own == net:
                continue
            gap = distance(box, wire)
            if gap > window:
                continue
            needed = required_spacing(spacing_rule(routing[layer]), max(shape_width(box), shape_width(wire)))
            short = overlaps(box, wire) or gap == 0.0
            key = (instance, layer, net)
            margin = -math.inf if short else gap - needed
            if key not in places or margin < places[key][0]:
                places[key] = (margin, gap, needed, short, box, wire, top_net)
            if short:
                shorts.append((instance, layer, net, top_net, box))

    lines = []
    failures = 0
    counts = defaultdict(int)
    for instance in sorted(instances):
        counts[instance] = sum(1 for wire in near[instance] if wire[0] in routing)
    for (instance, layer, net), (_, gap, needed, short, box, wire, top_net) in sorted(
            places.items(), key=lambda item: (item[0][0], item[1][0])):
        verdict = "SHORT" if short else ("BELOW" if gap < needed - 1e-9 else "ok")
        if verdict != "ok":
            failures += 1
        lines.append(f"{verdict:5s} {instance} {layer} {net}: {gap:.4f} um to top net {top_net} (rule {needed:.3f} um), "
                     f"partition shape ({box[0]:.4f} {box[1]:.4f}) ({box[2]:.4f} {box[3]:.4f}), "
                     f"top wire ({wire[0]:.4f} {wire[1]:.4f}) ({wire[2]:.4f} {wire[3]:.4f})")
    if out:
        with open(out, "w") as handle:
            handle.write("\n".join(lines) + ("\n" if lines else ""))
    for line in lines:
        if not line.startswith("ok"):
            print(line)
    for instance in sorted(instances):
        mine = [(key, value) for key, value in places.items() if key[0] == instance]
        if mine:
            (_, layer, net), (_, gap, needed, _, _, _, top_net) = min(mine, key=lambda item: item[1][0])
            print(f"INFO edge_spacing {instance}: {counts[instance]} top wire shapes, {len(mine)} places within {window} um, "
                  f"nearest {gap:.4f} um ({layer}, {net} to top net {top_net}, rule {needed:.3f} um)")
        else:
            print(f"INFO edge_spacing {instance}: {counts[instance]} top wire shapes, no partition shape within {window} um")
    if not any(counts.values()):
        fail(f"no top wire inside any instance of {macro} in {top_path}, so nothing was measured")
    if failures:
        fail(f"{failures} places below the spacing rule or shorted, of {len(places)} within {window} um "
             f"({len(shorts)} shorted shape pairs)")
    print(f"PASS edge_spacing: {len(places)} places within {window} um of the top's wires in {len(instances)} instances, "
          f"each at or above its layer's spacing")


if __name__ == "__main__":
    main()
