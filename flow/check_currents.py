#!/usr/bin/env python3
import argparse
import csv
import glob
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict

CSV_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
              "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BIN = 20000                     # spatial bin in database units
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class CheckError(Exception):
    pass


# TOKENS

def lef_tokens(path):
    with open(path) as lef:
        text = lef.read()
    return [token for token in re.findall(r'"[^"]*"|#[^\n]*|;|[^\s;]+', text)
            if not token.startswith("#")]


def statements(tokens):
    current = []
    for token in tokens:
        if token == ";":
            if current:
                yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


# TECHNOLOGY LEF

def block_end(tokens, start, name, what="technology LEF"):
    for i in range(start, len(tokens) - 1):
        if tokens[i].upper() == "END" and tokens[i + 1] == name:
            return i
    raise CheckError(f"{what}: no END {name}")


def read_lef(path):
    if not os.path.isfile(path):
        raise CheckError(f"technology LEF {path} is missing")
    tokens = lef_tokens(path)
    layers = []                 # (name, type) in stack order
    routing = {}                # name -> {"width": um, "limit": (widths, values) in um and mA/um}
    cuts = {}                   # name -> mA per cut
    vias = {}
    named_blocks = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
    plain_blocks = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
    i = 0
    while i < len(tokens):
        keyword = tokens[i].upper()
        if keyword in named_blocks:
            name = tokens[i + 1]
            end = block_end(tokens, i + 2, name)
            body = tokens[i + 2:end]
            if keyword == "LAYER":
                read_lef_layer(name, body, layers, routing, cuts)
            elif keyword == "VIA":
                vias[name] = lef_via(name, body)
            i = end + 2
        elif keyword in plain_blocks:
            i = block_end(tokens, i + 1, keyword) + 2
        elif keyword == "BEGINEXT":
            i = tokens.index("ENDEXT", i) + 1
        elif keyword == "END":
            i += 2
        else:
            while i < len(tokens) and tokens[i] != ";":
                i += 1
            i += 1
    if not routing:
        raise CheckError(f"technology LEF {path} has no routing layers")
    return {"layers": layers, "routing": routing, "cuts": cuts, "vias": vias}


def read_lef_layer(name, body, layers, routing, cuts):
    kind = None
    width = None
    density = None
    pending_table = None
    for statement in statements(body):
        head = statement[0].upper()
        if head == "TYPE":
            kind = statement[1]
        elif head == "WIDTH" and len(statement) == 2:
            width = float(statement[1])
        elif head == "DCCURRENTDENSITY":
            if statement[1] != "AVERAGE":
                continue
            if len(statement) == 3:
                density = ([0.0], [float(statement[2])])
            elif statement[2] == "WIDTH":
                pending_table = [float(value) for value in statement[3:]]
            else:
                raise CheckError(f"technology LEF: DCCURRENTDENSITY {statement[2]} on {name} is not handled")
        elif head == "TABLEENTRIES" and pending_table is not None:
            values = [float(value) for value in statement[1:]]
            if len(values) != len(pending_table):
                raise CheckError(f"technology LEF: DCCURRENTDENSITY table of {name} has {len(pending_table)} widths and {len(values)} entries")
            density = (pending_table, values)
            pending_table = None
    if kind == "ROUTING":
        layers.append((name, kind))
        routing[name] = {"width": width, "limit": density}
    elif kind == "CUT":
        layers.append((name, kind))
        if density is not None:
            if len(density[0]) != 1:
                raise CheckError(f"technology LEF: cut layer {name} has a density table")
            cuts[name] = density[1][0]


def lef_via(name, body):
    shapes = defaultdict(list)
    layer = None
    while body and body[0] in ("DEFAULT", "GENERATE", "TOPOFSTACKONLY"):
        body = body[1:]
    for statement in statements(body):
        head = statement[0].upper()
        if head == "LAYER":
            layer = statement[1]
        elif head == "RECT" and layer is not None:
            values = [float(value) for value in statement[1:] if value not in ("(", ")")]
            if len(values) != 4:
                raise CheckError(f"technology LEF: via {name} has a RECT with {len(values)} numbers")
            shapes[layer].append(tuple(round(value * 1000) for value in values))
        elif head in ("VIARULE", "POLYGON"):
            raise CheckError(f"technology LEF: via {name} uses {head}, which is not handled")
    return dict(shapes)


def limit_for_width(layer, width_um):
    widths, values = layer["limit"]
    if width_um <= widths[0]:
        return values[0]
    for i in range(1, len(widths)):
        if width_um <= widths[i]:
            share = (width_um - widths[i - 1]) / (widths[i] - widths[i - 1])
            return values[i - 1] + share * (values[i] - values[i - 1])
    return values[-1]


# CELL LEF

def read_cell_lefs(paths):
    macros = {}                 # name -> {"size": (w, h), "origin": (x, y), "pins": {pin: [(layer, rect)]}}
    for path in paths:
        if not os.path.isfile(path):
            raise CheckError(f"cell LEF {path} is missing")
        tokens = lef_tokens(path)
        i = 0
        while i < len(tokens):
            if tokens[i].upper() == "PROPERTYDEFINITIONS":
                i = block_end(tokens, i + 1, tokens[i], f"cell LEF {path}") + 2
            elif tokens[i].upper() == "MACRO":
                name = tokens[i + 1]
                end = block_end(tokens, i + 2, name, f"cell LEF {path}")
                macros[name] = lef_macro(name, tokens[i + 2:end], path)
                i = end + 2
            else:
                i += 1
    return macros


def lef_macro(name, body, path):
    macro = {"size": None, "origin": (0.0, 0.0), "pins": {}}
    i = 0
    while i < len(body):
        keyword = body[i].upper()
        if keyword == "SIZE":
            macro["size"] = (float(body[i + 1]), float(body[i + 3]))
            i += 5
        elif keyword == "ORIGIN":
            macro["origin"] = (float(body[i + 1]), float(body[i + 2]))
            i += 4
        elif keyword == "PIN":
            pin = body[i + 1]
            end = block_end(body, i + 2, pin, f"cell LEF {path}, macro {name}")
            macro["pins"][pin] = lef_pin_rects(body[i + 2:end])
            i = end + 2
        elif keyword == "OBS":
            while body[i].upper() != "END":
                i += 1
            i += 1
        else:
            i += 1
    if macro["size"] is None:
        raise CheckError(f"cell LEF {path}: macro {name} has no SIZE")
    return macro


def lef_pin_rects(body):
    rects = []
    layer = None
    for statement in statements(body):
        words = [word for word in statement if word not in ("(", ")")]
        while words and words[0].upper() in ("PORT", "END"):
            words = words[1:]
        head = words[0].upper() if words else None
        if head == "LAYER":
            layer = words[1]
        elif head == "RECT" and layer is not None:
            numbers = words[3:] if words[1].upper() == "MASK" else words[1:]
            rects.append((layer, tuple(float(value) for value in numbers[:4])))
    return rects


# DEF

# A header statement is read from its own line alone, which holds it whole
# in the router's DEF.
def def_sections(path, wanted, header=()):
    sections = {}
    found = defaultdict(list)
    units = None
    current = None
    with open(path) as layout:
        for line in layout:
            stripped = line.strip()
            if current is None:
                words = stripped.split()
                if not words:
                    continue
                if words[0] in header:
                    found[words[0]].append(words)
                if words[0] == "UNITS":
                    units = int(words[3])
                elif words[0] in wanted:
                    current = words[0]
                    sections[current] = []
            elif stripped.startswith("END " + current):
                current = None
            else:
                sections[current].extend(stripped.split())
    if units is None:
        raise CheckError(f"{path}: no UNITS line")
    return units, sections, found


def split_entries(tokens):
    entries = []
    for token in tokens:
        if token == "-":
            entries.append([])
        elif entries:
            entries[-1].append(token)
    return entries


def transform(rect, orient, at):
    x0, y0, x1, y1 = rect
    points = [(x0, y0), (x1, y1)]
    moved = []
    for x, y in points:
        if orient == "N":
            p = (x, y)
        elif orient == "S":
            p = (-x, -y)
        elif orient == "W":
            p = (-y, x)
        elif orient == "E":
            p = (y, -x)
        elif orient == "FN":
            p = (-x, y)
        elif orient == "FS":
            p = (x, -y)
        elif orient == "FW":
            p = (y, x)
        else:
            p = (-y, -x)
        moved.append((p[0] + at[0], p[1] + at[1]))
    (a, b), (c, d) = moved
    return (min(a, c), min(b, d), max(a, c), max(b, d))


def options(entry):
    found = {}
    i = 0
    while i < len(entry):
        if entry[i] == "+":
            key = entry[i + 1]
            j = i + 2
            while j < len(entry) and entry[j] != "+" and entry[j] != ";":
                j += 1
            found.setdefault(key, []).append(entry[i + 2:j])
            i = j
        else:
            i += 1
    return found


def def_vias(tokens, tech, dbu):
    scale = dbu / 1000
    vias = {}
    for name, shapes in tech["vias"].items():
        vias[name] = {layer: [tuple(round(v * scale) for v in rect) for rect in rects]
                      for layer, rects in shapes.items()}
    for entry in split_entries(tokens):
        name = entry[0]
        found = options(entry)
        if "PATTERN" in found or "POLYGON" in found:
            raise CheckError(f"DEF via {name} has a PATTERN or POLYGON, which is not handled")
        if "VIARULE" in found:
            cut_x, cut_y = (int(v) for v in found["CUTSIZE"][0])
            bottom, cut, top = found["LAYERS"][0]
            space_x, space_y = (int(v) for v in found["CUTSPACING"][0])
            bottom_x, bottom_y, top_x, top_y = (int(v) for v in found["ENCLOSURE"][0])
            rows, columns = (int(v) for v in found.get("ROWCOL", [["1", "1"]])[0])
            origin_x, origin_y = (int(v) for v in found.get("ORIGIN", [["0", "0"]])[0])
            offsets = [int(v) for v in found.get("OFFSET", [["0", "0", "0", "0"]])[0]]
            width = columns * cut_x + (columns - 1) * space_x
            height = rows * cut_y + (rows - 1) * space_y
            left, low = origin_x - width // 2, origin_y - height // 2
            shapes = {cut: []}
            for r in range(rows):
                for c in range(columns):
                    x = left + c * (cut_x + space_x)
                    y = low + r * (cut_y + space_y)
                    shapes[cut].append((x, y, x + cut_x, y + cut_y))
            shapes[bottom] = [(left - bottom_x + offsets[0], low - bottom_y + offsets[1],
                               left + width + bottom_x + offsets[0], low + height + bottom_y + offsets[1])]
            shapes[top] = [(left - top_x + offsets[2], low - top_y + offsets[3],
                            left + width + top_x + offsets[2], low + height + top_y + offsets[3])]
            vias[name] = shapes
        elif "RECT" in found:
            shapes = defaultdict(list)
            for rect in found["RECT"]:
                numbers = [int(v) for v in rect[1:] if v not in ("(", ")")]
                shapes[rect[0]].append(tuple(numbers))
            vias[name] = dict(shapes)
        else:
            raise CheckError(f"DEF via {name} has neither VIARULE nor RECT")
    return vias


def def_pins(tokens, net):
    rects = []
    for entry in split_entries(tokens):
        found = options(entry)
        if found.get("NET", [[None]])[0][0] != net:
            continue
        i = 0
        port_rects = []

        def place(words):
            at = (int(words[2]), int(words[3]))
            orient = words[5]
            rects.extend((layer, transform(rect, orient, at)) for layer, rect in port_rects)
            port_rects.clear()

        while i < len(entry):
            if entry[i] == "+" and entry[i + 1] == "LAYER":
                j = i + 2
                words = entry[j:j + 14]
                if words[1] == "MASK":
                    words = words[0:1] + words[3:]
                if words[1] in ("SPACING", "DESIGNRULEWIDTH"):
                    words = words[0:1] + words[3:]
                port_rects.append((words[0], (int(words[2]), int(words[3]), int(words[6]), int(words[7]))))
                i = j
            elif entry[i] == "+" and entry[i + 1] in ("POLYGON", "VIA"):
                raise CheckError(f"DEF pin of {net} has a {entry[i + 1]}, which is not handled")
            elif entry[i] == "+" and entry[i + 1] in ("PLACED", "FIXED", "COVER"):
                place(entry[i + 1:i + 7])
                i += 2
            else:
                i += 1
        if port_rects:
            raise CheckError(f"DEF pin of {net} has shapes without a placement")
    return rects


def def_components(tokens):
    placed = []                 # (name, master, x, y, orient)
    for entry in split_entries(tokens):
        found = options(entry)
        for status in ("PLACED", "FIXED", "COVER"):
            if status in found:
                words = [word for word in found[status][0] if word not in ("(", ")")]
                placed.append((entry[0], entry[1], int(words[0]), int(words[1]), words[2]))
    return placed


def special_net_pins(tokens, net):
    pins = set()                # (instance or *, pin)
    for entry in split_entries(tokens):
        if entry[0] != net:
            continue
        i = 1
        while i + 3 < len(entry) and entry[i] == "(":
            pins.add((entry[i + 1], entry[i + 2]))
            i += 4
    return pins


def cell_pin_rects(components, macros, pins, dbu):
    rects = []                  # (layer, rect)
    missing = set()
    wildcard = {pin for instance, pin in pins if instance == "*"}
    for name, master, x, y, orient in components:
        macro = macros.get(master)
        if macro is None:
            missing.add(master)
            continue
        width, height = (round(value * dbu) for value in macro["size"])
        outline = transform((0, 0, width, height), orient, (0, 0))
        shift = (x - outline[0], y - outline[1])
        origin_x, origin_y = (round(value * dbu) for value in macro["origin"])
        for pin, shapes in macro["pins"].items():
            if pin not in wildcard and (name, pin) not in pins:
                continue
            for layer, rect in shapes:
                local = (round(rect[0] * dbu) + origin_x, round(rect[1] * dbu) + origin_y,
                         round(rect[2] * dbu) + origin_x, round(rect[3] * dbu) + origin_y)
                rects.append((layer, transform(local, orient, shift)))
    return rects, missing


def def_special_net(tokens, net, vias, tech):
    wires = []                  # (layer, rect)
    placed = []                 # (via name, x, y, orient)
    routing = tech["routing"]
    found_net = False
    for entry in split_entries(tokens):
        if entry[0] != net:
            continue
        found_net = True
        i = 1
        layer = width = last = None
        while i < len(entry):
            token = entry[i]

            # wiring options
            if token == "+":
                key = entry[i + 1]
                if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    i += 3 if key == "SHIELD" else 2
                    layer, width, last = entry[i], int(entry[i + 1]), None
                    i += 2
                elif key == "RECT":
                    j = i + 3
                    if entry[j] == "+":
                        j += 3
                    numbers = [int(v) for v in entry[j:j + 6] if v not in ("(", ")")]
                    wires.append((entry[i + 2], tuple(numbers)))
                    i = j + 6
                elif key in ("SHAPE", "MASK") and layer is not None:
                    i += 3
                elif key in ("STYLE", "POLYGON", "VIA"):
                    raise CheckError(f"special net {net} has + {key}, which is not handled")
                else:
                    layer = None
                    i += 2
                    while i < len(entry) and entry[i] not in ("+", ";"):
                        i += 1
            elif layer is None or token == ";":
                i += 1

            # wiring points
            elif token == "NEW":
                layer, width, last = entry[i + 1], int(entry[i + 2]), None
                i += 3
            elif token == "MASK":
                i += 2
            elif token == "(":
                x = last[0] if entry[i + 1] == "*" else int(entry[i + 1])
                y = last[1] if entry[i + 2] == "*" else int(entry[i + 2])
                extension = width // 2
                i += 3
                if entry[i] != ")":
                    extension = int(entry[i])
                    i += 1
                i += 1
                if last is not None and width > 0:
                    wires.append((layer, wire_rect(last, (x, y), width, extension, net)))
                last = (x, y)
            elif token in vias and last is not None:
                orient = "N"
                i += 1
                if i < len(entry) and entry[i] in ORIENTS:
                    orient = entry[i]
                    i += 1
                if i < len(entry) and entry[i] == "DO":
                    raise CheckError(f"special net {net} has a via array (DO), which is not handled")
                placed.append((token, last[0], last[1], orient))
                via_layers = [name for name in vias[token] if name in routing]
                if layer in via_layers and len(via_layers) == 2:
                    layer = via_layers[1 - via_layers.index(layer)]
            else:
                raise CheckError(f"special net {net}: unexpected '{token}'")
    if not found_net:
        raise CheckError(f"the DEF has no special net {net}")
    return wires, placed


def wire_rect(start, end, width, extension, net):
    (x0, y0), (x1, y1) = start, end
    half = width // 2
    if y0 == y1:
        return (min(x0, x1) - extension, y0 - half, max(x0, x1) + extension, y0 + half)
    if x0 == x1:
        return (x0 - half, min(y0, y1) - extension, x0 + half, max(y0, y1) + extension)
    raise CheckError(f"special net {net} has a diagonal wire at ({x0} {y0})")


# SPATIAL INDEX

class Bins:
    def __init__(self):
        self.cells = defaultdict(list)

    def add(self, key, rect, item):
        for bx in range(rect[0] // BIN, rect[2] // BIN + 1):
            for by in range(rect[1] // BIN, rect[3] // BIN + 1):
                self.cells[(key, bx, by)].append(item)

    def near(self, key, point):
        return self.cells.get((key, point[0] // BIN, point[1] // BIN), ())


def inside(rect, point):
    return rect[0] <= point[0] <= rect[2] and rect[1] <= point[1] <= rect[3]


def widest(rects, p0, p1, horizontal):
    width = 0
    for rect in rects:
        if inside(rect, p0) and inside(rect, p1):
            across = rect[3] - rect[1] if horizontal else rect[2] - rect[0]
            width = max(width, across)
    return width


# ONE NET

def check_net(level, net, csv_path, def_data, tech, macros, dbu):
    routing, cuts = tech["routing"], tech["cuts"]
    stack = [name for name, kind in tech["layers"]]
    vias = def_data["vias"]
    wires, placed = def_special_net(def_data["SPECIALNETS"], net, vias, tech)
    wires += def_pins(def_data["PINS"], net)

    shapes = Bins()
    for layer, rect in wires:
        shapes.add(layer, rect, rect)

    # cells' own supply pins
    pin_rects, missing = cell_pin_rects(def_data["components"], macros,
                                        special_net_pins(def_data["SPECIALNETS"], net), dbu)
    cell_pins = Bins()
    for layer, rect in pin_rects:
        cell_pins.add(layer, rect, rect)

    via_index = Bins()
    instances = []
    for name, x, y, orient in placed:
        cut_layers = [layer for layer in vias[name] if layer not in routing]
        if len(cut_layers) != 1:
            raise CheckError(f"via {name} has {len(cut_layers)} cut layers")
        cut = cut_layers[0]
        cut_rects = [transform(rect, orient, (x, y)) for rect in vias[name][cut]]
        box = (min(r[0] for r in cut_rects), min(r[1] for r in cut_rects),
               max(r[2] for r in cut_rects), max(r[3] for r in cut_rects))
        instance = {"name": name, "cut": cut, "cuts": len(cut_rects), "box": box,
                    "at": (x, y), "current": 0.0, "pieces": 0}
        instances.append(instance)
        via_index.add(cut, box, instance)
        for layer, rects in vias[name].items():
            if layer in routing:
                for rect in rects:
                    moved = transform(rect, orient, (x, y))
                    shapes.add(layer, moved, moved)

    if not os.path.isfile(csv_path):
        raise CheckError(f"{csv_path} is missing")
    segments = {"count": 0, "in_cells": 0, "fallback": 0, "worst": None}
    per_layer = defaultdict(float)
    loose = []
    with open(csv_path, newline="") as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header != CSV_HEADER:
            raise CheckError(f"{csv_path}: header {header} is not {CSV_HEADER}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise CheckError(f"{csv_path}:{number}: {len(row)} columns")
            try:
                p0 = (round(float(row[1]) * dbu), round(float(row[2]) * dbu))
                p1 = (round(float(row[4]) * dbu), round(float(row[5]) * dbu))
                amps = float(row[6])
            except ValueError:
                raise CheckError(f"{csv_path}:{number}: unparsed line {','.join(row)}")
            if not math.isfinite(amps) or amps < 0:
                raise CheckError(f"{csv_path}:{number}: current {row[6]}")
            low, high = row[0], row[3]
            if low not in routing or high not in routing:
                raise CheckError(f"{csv_path}:{number}: layer {low} or {high} is not a routing layer of the LEF")
            milliamps = amps * 1000

            if low == high:
                segments["count"] += 1
                if routing[low]["limit"] is None:
                    raise CheckError(f"the LEF gives {low} no DCCURRENTDENSITY")
                horizontal = abs(p1[0] - p0[0]) > abs(p1[1] - p0[1])
                width = widest(shapes.near(low, p0), p0, p1, horizontal)

                # A segment inside a cell's or macro's own supply pin is not in the DEF
                # wiring, so it takes the widest pin shape that holds both ends. A step
                # from one shape into another takes the narrower of its two ends.
                if width == 0:
                    width = widest(cell_pins.near(low, p0), p0, p1, horizontal)
                    if width == 0:
                        ends = [widest(list(shapes.near(low, point)) + list(cell_pins.near(low, point)),
                                       point, point, horizontal) for point in (p0, p1)]
                        width = min(ends)
                    if width > 0:
                        segments["in_cells"] += 1
                if width == 0:
                    segments["fallback"] += 1
                    width_um = routing[low]["width"]
                    if width_um is None:
                        raise CheckError(f"the LEF gives {low} no WIDTH")
                else:
                    width_um = width / dbu
                limit = limit_for_width(routing[low], width_um)
                ratio = milliamps / width_um / limit
                result = (ratio, low, row[1:3] + row[4:6], milliamps, width_um, limit)
                if segments["worst"] is None or ratio > segments["worst"][0]:
                    segments["worst"] = result
                per_layer[low] = max(per_layer[low], ratio)
                continue

            if stack.index(low) > stack.index(high):
                low, high, p0, p1 = high, low, p1, p0
            between = stack[stack.index(low) + 1:stack.index(high)]
            if len(between) != 1 or between[0] in routing:
                raise CheckError(f"{csv_path}:{number}: {low} to {high} is not one cut layer")
            # The solver splits a via array into its cuts and merges nearby nodes, so
            # each placed via is judged by the sum of its pieces over all of its cuts.
            cut = between[0]
            if cut not in cuts:
                raise CheckError(f"the LEF gives {cut} no DCCURRENTDENSITY")
            chosen = None
            for point in (p0, p1):
                for instance in via_index.near(cut, point):
                    if instance["cut"] == cut and inside(instance["box"], point):
                        both = inside(instance["box"], p0) and inside(instance["box"], p1)
                        if chosen is None or (both and not chosen[0]):
                            chosen = (both, instance)
            if chosen is None:
                loose.append((cut, row[1:3], milliamps))
            else:
                chosen[1]["current"] += milliamps
                chosen[1]["pieces"] += 1

    via_worst = None
    via_count = 0
    for instance in instances:
        if instance["pieces"] == 0:
            continue
        via_count += 1
        per_cut = instance["current"] / instance["cuts"]
        limit = cuts[instance["cut"]]
        ratio = per_cut / limit
        place = (f"{instance['at'][0] / dbu:.3f}", f"{instance['at'][1] / dbu:.3f}")
        result = (ratio, instance["cut"], place, instance["current"], instance["cuts"], limit)
        if via_worst is None or ratio > via_worst[0]:
            via_worst = result
        per_layer[instance["cut"]] = max(per_layer[instance["cut"]], ratio)
    for cut, place, milliamps in loose:
        ratio = milliamps / cuts[cut]
        if via_worst is None or ratio > via_worst[0]:
            via_worst = (ratio, cut, place, milliamps, 1, cuts[cut])
        per_layer[cut] = max(per_layer[cut], ratio)

    if segments["count"] == 0 or via_worst is None:
        raise CheckError(f"{csv_path} holds no wire segment or no via")

    passed = segments["worst"][0] <= 1.0 and via_worst[0] <= 1.0
    ratio, layer, place, milliamps, width_um, limit = segments["worst"]
    print(f"{level} {net}: {segments['count']} segments ({segments['in_cells']} inside cell pins, "
          f"{segments['fallback']} at minimum width), "
          f"{via_count} placed vias, {len(loose)} via pieces off every placed via and taken as one cut")
    if missing:
        print(f"  no LEF for {', '.join(sorted(missing))}, whose pins fall back to minimum width")
    print(f"  worst segment {layer} ({place[0]}, {place[1]}) to ({place[2]}, {place[3]}): "
          f"{milliamps:.4f} mA over {width_um:.3f} um, {milliamps / width_um:.4f} of {limit:g} mA/um, "
          f"ratio {ratio:.4f}")
    ratio, cut, place, milliamps, count, limit = via_worst
    print(f"  worst via {cut} at ({place[0]}, {place[1]}): {milliamps:.4f} mA over {count} cuts, "
          f"{milliamps / count:.4f} of {limit:g} mA per cut, ratio {ratio:.4f}")
    layers = [name for name in stack if name in per_layer]
    print("  worst ratio by layer: " + ", ".join(f"{name} {per_layer[name]:.4f}" for name in layers))
    print(f"  {'PASS' if passed else 'FAIL'} current density {level} {net}")
    return passed


# ONE LEVEL

def check_level(level, folder, limits_path, tech, macros):
    with open(limits_path, "rb") as limits_file:
        share = tomllib.load(limits_file).get("limits", {}).get("ir_drop_pct")
    if not isinstance(share, (int, float)):
        raise CheckError(f"{limits_path} gives no ir_drop_pct limit")

    # current density
    layout = os.path.join(folder, "layout", "final.def")
    if not os.path.isfile(layout):
        raise CheckError(f"{layout} is missing")
    currents = sorted(glob.glob(os.path.join(folder, "ir", "*.current.csv")))
    if not currents:
        raise CheckError(f"{folder}/ir holds no current file")
    dbu, sections, _ = def_sections(layout, {"VIAS", "PINS", "SPECIALNETS", "COMPONENTS"})
    for name in ("PINS", "SPECIALNETS", "COMPONENTS"):
        if name not in sections:
            raise CheckError(f"{layout} has no {name} section")
    def_data = {"vias": def_vias(sections.get("VIAS", []), tech, dbu),
                "PINS": sections["PINS"], "SPECIALNETS": sections["SPECIALNETS"],
                "components": def_components(sections["COMPONENTS"])}
    passed = True
    nets = []
    for csv_path in currents:
        net = os.path.basename(csv_path)[:-len(".current.csv")]
        nets.append(net)
        if os.path.getmtime(csv_path) < os.path.getmtime(layout):
            raise CheckError(f"{csv_path} is older than {layout}")
        passed &= check_net(level, net, csv_path, def_data, tech, macros, dbu)

    # ir drop
    report_path = os.path.join(folder, "report.json")
    if not os.path.isfile(report_path):
        raise CheckError(f"{report_path} is missing")
    with open(report_path) as report_file:
        report = json.load(report_file)
    figure = report.get("figures", {}).get("ir_drop_pct")
    if not isinstance(figure, (int, float)):
        raise CheckError(f"{report_path} has no ir_drop_pct figure")
    items = report.get("checks", {}).get("ir", {}).get("items", [])
    dropped = [item.get("name", "")[len("drop/"):] for item in items]
    if sorted(dropped) != sorted(nets):
        raise CheckError(f"{report_path} gives drops of {dropped} and ir/ holds currents of {nets}")
    within = figure <= share
    print(f"{'PASS' if within else 'FAIL'} ir drop {level} {figure:.4f}% of its {share:g}% share")
    return passed and within, figure


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("NAME", "SIGNOFF_DIR", "LIMITS_TOML"))
    parser.add_argument("--budget", type=float, required=True)
    parser.add_argument("--cell-lef", nargs="+", action="extend", default=[],
                        help="LEFs of cells and macros beyond those beside the technology LEF")
    args = parser.parse_args()

    failures = 0
    drops = {}
    try:
        tech = read_lef(args.lef)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL technology LEF: {error}")
        return 1
    beside = sorted(path for path in glob.glob(os.path.join(os.path.dirname(args.lef), "*.lef"))
                    if not os.path.samefile(path, args.lef))
    try:
        macros = read_cell_lefs(beside + args.cell_lef)
    except (CheckError, OSError, ValueError, IndexError) as error:
        print(f"FAIL cell LEF: {error}")
        return 1
    for name, folder, limits in args.level:
        try:
            passed, drops[name] = check_level(name, folder, limits, tech, macros)
            failures += not passed
        except (CheckError, OSError, ValueError, IndexError, KeyError, json.JSONDecodeError,
                tomllib.TOMLDecodeError) as error:
            print(f"FAIL {name}: {error}")
            failures += 1

    if len(drops) == len(args.level):
        total = sum(drops.values())
        within = total <= args.budget
        terms = " + ".join(f"{drops[name]:.4f}" for name, _, _ in args.level)
        print(f"{'PASS' if within else 'FAIL'} ir drop sum {terms} = {total:.4f}% of {args.budget:g}%")
        failures += not within
    else:
        print("FAIL ir drop sum: a level has no figure")
        failures += 1

    print("currents check " + ("passed" if failures == 0 else f"failed: {failures}"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
