#!/usr/bin/env python3
"""Routed shapes of every net outside the patch, for flow/patch_round.tcl.

Usage: held_shapes.py TECH.lef ROUTED.def TOUCHED.txt CHANGED.txt HELD.txt ROUTE.txt

CHANGED.txt gives the outline of each changed cell on each layer where it has metal
("LAYER X1 Y1 X2 Y2"). A net with a wire or via inside such an outline is not held
but routed again, and ROUTE.txt lists these nets after the touched ones. Each held
net is written to HELD.txt as a line "n NAME", followed by its wires and patches as
"r LAYER X1 Y1 X2 Y2" and its vias as "v VIA X Y", in DEF units.
"""
import re
import sys

TOKEN = re.compile(r"\(|\)|[^\s()]+")
SKIP_WITH_VALUE = {"MASK", "STYLE", "TAPERRULE"}


def read_lef(path):
    """Return the default width (um) of each routing layer and the metal rectangles
    (um, by layer) of each via."""
    widths = {}
    routing = set()
    via_rects = {}
    layer = via = None
    via_layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "LAYER" and via is None and len(fields) == 2:
                layer = fields[1]
            elif layer is not None and fields[:2] == ["TYPE", "ROUTING"]:
                routing.add(layer)
            elif fields[0] == "VIA" and len(fields) >= 2:
                via = fields[1]
                via_rects[via] = {}
            elif fields[0] == "END" and len(fields) == 2 and fields[1] in (layer, via):
                layer = via = None
            elif via is not None and fields[0] == "LAYER":
                via_layer = fields[1].rstrip(";")
            elif via is not None and fields[0] == "RECT":
                box = tuple(float(value) for value in fields[1:5])
                via_rects[via].setdefault(via_layer, []).append(box)
            elif layer is not None and re.match(r"WIDTH\s+[\d.]+\s*;", line.strip()):
                widths.setdefault(layer, float(fields[1]))
    widths = {layer: width for layer, width in widths.items() if layer in routing}
    via_rects = {name: {metal: boxes for metal, boxes in rects.items() if metal in widths}
                 for name, rects in via_rects.items()}
    return widths, via_rects


def read_def(path):
    """Return the database units, the rules' widths and each net's routing text."""
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rule_widths = {}
    rules = re.search(r"\nNONDEFAULTRULES .*?\nEND NONDEFAULTRULES", text, re.S)
    if rules:
        for record in rules.group(0).split(";"):
            name = re.search(r"-\s+(\S+)", record)
            if name:
                rule_widths[name.group(1)] = {
                    layer: float(width)
                    for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH ([\d.]+)", record)}
    start = text.index("\nNETS ")
    body = text[text.index("\n", start + 1):text.index("\nEND NETS", start)]
    nets = []
    for record in body.split(";"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        name = record.split()[1]
        parts = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", record, maxsplit=1)
        if len(parts) < 2:
            continue
        routing = re.split(r"\+ (?:USE|SOURCE|WEIGHT|PROPERTY|SHIELDNET|NONDEFAULTRULE)\b", parts[1])[0]
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", record)
        nets.append((name, routing, rule.group(1) if rule else None))
    return units, rule_widths, nets


def shapes(routing, half_widths, via_rects):
    """Yield the rectangles and vias of one net's routing."""
    tokens = TOKEN.findall(routing)
    position = 0
    layer = None
    point = None
    virtual = False
    while position < len(tokens):
        token = tokens[position]
        position += 1
        if token == "NEW":
            layer = tokens[position]
            position += 1
            point = None
        elif token == "(":
            end = tokens.index(")", position)
            values = tokens[position:end]
            position = end + 1
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            half = half_widths[layer]
            extension = int(values[2]) if len(values) > 2 else half
            if point is not None and not virtual and (x, y) != point[:2]:
                x1, y1, e1 = point
                low = min((x1, y1, e1), (x, y, extension))
                high = max((x1, y1, e1), (x, y, extension))
                if y == y1:
                    yield "r", layer, low[0] - low[2], y - half, high[0] + high[2], y + half
                else:
                    yield "r", layer, x - half, low[1] - low[2], x + half, high[1] + high[2]
            point = (x, y, extension)
            virtual = False
        elif token == "RECT":
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[position + 1:position + 5])
            position += 6
            yield "r", layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2
        elif token == "VIRTUAL":
            virtual = True
        elif token in SKIP_WITH_VALUE:
            position += 1
        elif token == "TAPER":
            continue
        elif layer is None:
            layer = token
        else:
            yield "v", token, point[0], point[1]
            metals = list(via_rects.get(token, {}))
            if layer in metals and len(metals) == 2:
                layer = metals[1 - metals.index(layer)]


class Outlines:
    """Outlines of the changed cells by layer, binned for overlap queries."""

    BIN = 2000

    def __init__(self, path):
        self.bins = {}
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields:
                    box = tuple(int(value) for value in fields[1:5])
                    for key in self.keys(fields[0], box):
                        self.bins.setdefault(key, []).append(box)

    def keys(self, layer, box):
        for x in range(box[0] // self.BIN, box[2] // self.BIN + 1):
            for y in range(box[1] // self.BIN, box[3] // self.BIN + 1):
                yield layer, x, y

    def hit(self, layer, box):
        for key in self.keys(layer, box):
            for other in self.bins.get(key, ()):
                if box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]:
                    return True
        return False


def metal_boxes(shape, via_rects, units):
    """Yield the metal rectangles of a shape, a via giving those of its layers."""
    if shape[0] == "r":
        yield shape[1], shape[2:]
        return
    _, name, x, y = shape
    for metal, boxes in via_rects.get(name, {}).items():
        for box in boxes:
            yield metal, (x + round(box[0] * units), y + round(box[1] * units),
                          x + round(box[2] * units), y + round(box[3] * units))


def main():
    if len(sys.argv) != 7:
        sys.exit(__doc__)
    lef, def_path, touched_path, changed_path, held_path, route_path = sys.argv[1:]
    widths, via_rects = read_lef(lef)
    units, rule_widths, nets = read_def(def_path)
    with open(touched_path) as handle:
        touched = handle.read().split()
    touched_set = {name.replace("\\", "") for name in touched}
    outlines = Outlines(changed_path)
    blocked = []
    held = 0
    count = 0
    with open(held_path, "w") as out:
        for name, routing, rule in nets:
            if name.replace("\\", "") in touched_set:
                continue
            layer_widths = dict(widths, **rule_widths.get(rule, {}))
            half_widths = {layer: round(width * units) // 2 for layer, width in layer_widths.items()}
            net_shapes = list(shapes(routing, half_widths, via_rects))
            if not net_shapes:
                continue
            if any(outlines.hit(layer, box)
                   for shape in net_shapes for layer, box in metal_boxes(shape, via_rects, units)):
                blocked.append(name)
                continue
            out.write(f"n {name}\n")
            out.write("\n".join(" ".join(str(field) for field in shape) for shape in net_shapes) + "\n")
            held += 1
            count += len(net_shapes)
    with open(route_path, "w") as out:
        out.write("".join(f"{name}\n" for name in touched + blocked))
    print(f"held_shapes: {held} nets held ({count} shapes), {len(touched)} touched nets"
          f" and {len(blocked)} nets inside changed cells to route")
    if held == 0:
        sys.exit("held_shapes: no routed net found in " + def_path)


main()
