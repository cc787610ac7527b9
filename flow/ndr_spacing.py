#!/usr/bin/env python3
"""Measures how far the routed wires of nets with a non-default rule keep from the shapes of other nets."""

import argparse
import math
import re
import sys
import textwrap
from collections import defaultdict
from pathlib import Path

BUCKET = 4000
SHOWN = 10
TOKEN = re.compile(r'"[^"]*"|;|[^\s;]+')
ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
MEASURE = ("edge-to-edge distance, Euclidean at corners, from every untapered wire, patch and via pad of a ruled net "
           "to every wire, via, special wire and via, pin and obstruction of another owner on the same layer. "
           "Tapered paths take the default rule by the DEF's definition and are left out. The need is the larger "
           "of the rule's spacing and the LEF's SPACING or PARALLELRUNLENGTH table for the pair (wider shape's width, "
           "parallel run of the facing edges). End-of-line, corner, keep-out and cut rules are left out. The closest "
           "distance counts shapes within the layer's largest spacing only.")


class Unreadable(Exception):
    pass


class Cursor:
    def __init__(self, tokens, source):
        self.tokens, self.at, self.source = tokens, 0, source

    def peek(self):
        return self.tokens[self.at] if self.at < len(self.tokens) else None

    def next(self):
        if self.at >= len(self.tokens):
            raise Unreadable(f"{self.source}: ends inside a statement")
        self.at += 1
        return self.tokens[self.at - 1]

    def statement(self):
        words = []
        while (token := self.next()) != ";":
            words.append(token)
        return words

    def skip_block(self, name):
        while not (self.next() == "END" and self.peek() == name):
            pass
        self.next()


# LEF
class Lef:
    def __init__(self, dbu):
        self.dbu = dbu
        self.layers = {}
        self.vias = {}
        self.macros = {}
        self.obs_min_spacing = True

    def micron(self, word, source):
        try:
            return round(float(word) * self.dbu)
        except ValueError:
            raise Unreadable(f"{source}: '{word}' is not a number") from None

    def read(self, path):
        source = str(path)
        cursor = Cursor(TOKEN.findall(re.sub(r"#[^\n]*", "", Path(path).read_text())), source)
        while (token := cursor.peek()) is not None:
            if token == "END":
                cursor.next()
                cursor.next()
            elif token in ("UNITS", "PROPERTYDEFINITIONS"):
                cursor.next()
                cursor.skip_block(token)
            elif token in ("SITE", "VIARULE", "NONDEFAULTRULE"):
                cursor.next()
                cursor.skip_block(cursor.next())
            elif token == "LAYER":
                cursor.next()
                self.read_layer(cursor, cursor.next())
            elif token == "VIA":
                cursor.next()
                name = cursor.next()
                while cursor.peek() not in (";", "LAYER", "END"):
                    cursor.next()
                if cursor.peek() == ";":
                    cursor.next()
                self.vias[name] = self.read_geometry(cursor, source, name)
                cursor.next()
            elif token == "MACRO":
                cursor.next()
                self.read_macro(cursor, cursor.next(), source)
            else:
                words = cursor.statement()
                if words[:2] == ["USEMINSPACING", "OBS"]:
                    self.obs_min_spacing = words[2] == "ON"

    def read_layer(self, cursor, name):
        layer = {"type": None, "width": None, "spacing": None, "table": None, "unread": []}
        while cursor.peek() != "END":
            words = cursor.statement()
            if not words:
                continue
            if words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "WIDTH" and len(words) == 2:
                layer["width"] = self.micron(words[1], name)
            elif words[0] == "SPACING" and len(words) == 2:
                layer["spacing"] = max(layer["spacing"] or 0, self.micron(words[1], name))
            elif words[0] == "SPACINGTABLE":
                layer["table"] = self.read_table(words, name, layer)
        cursor.next()
        cursor.next()
        self.layers[name] = layer

    def read_table(self, words, name, layer):
        if words[1] != "PARALLELRUNLENGTH":
            layer["unread"].append(" ".join(words[:2]))
            return None
        at = 2
        lengths = []
        while words[at] != "WIDTH":
            lengths.append(self.micron(words[at], name))
            at += 1
        rows = []
        while at < len(words):
            if words[at] != "WIDTH":
                raise Unreadable(f"{name}: a SPACINGTABLE row starts with {words[at]}")
            values = [self.micron(word, name) for word in words[at + 2:at + 2 + len(lengths)]]
            rows.append((self.micron(words[at + 1], name), values))
            at += 2 + len(lengths)
        return lengths, rows

    def read_geometry(self, cursor, source, owner):
        """Shapes up to and with the END of a PORT, OBS or VIA."""
        shapes = []
        layer = None
        while cursor.peek() != "END":
            words = cursor.statement()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = words[3:] if words[1] == "MASK" else words[1:]
                if len(values) != 4:
                    raise Unreadable(f"{source}: {owner} has a RECT of {len(values)} values")
                x1, y1, x2, y2 = (self.micron(word, source) for word in values)
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] in ("POLYGON", "ITERATE", "VIA", "VIARULE"):
                raise Unreadable(f"{source}: {owner} has a {words[0]}, which this check does not read")
        cursor.next()
        return shapes

    def read_macro(self, cursor, name, source):
        macro = {"size": (0, 0), "origin": (0, 0), "pins": {}, "obs": []}
        while cursor.peek() != "END":
            if cursor.peek() == "PIN":
                cursor.next()
                pin = cursor.next()
                shapes = []
                while cursor.peek() != "END":
                    if cursor.peek() == "PORT":
                        cursor.next()
                        shapes += self.read_geometry(cursor, source, f"{name}/{pin}")
                    else:
                        cursor.statement()
                cursor.next()
                cursor.next()
                macro["pins"][pin] = shapes
            elif cursor.peek() == "OBS":
                cursor.next()
                macro["obs"] += self.read_geometry(cursor, source, name)
            else:
                words = cursor.statement()
                if words[:1] == ["SIZE"]:
                    macro["size"] = (self.micron(words[1], source), self.micron(words[3], source))
                elif words[:1] == ["ORIGIN"]:
                    macro["origin"] = (self.micron(words[1], source), self.micron(words[2], source))
        cursor.next()
        cursor.next()
        self.macros[name] = macro

    def routing(self, name):
        layer = self.layers.get(name)
        return layer if layer and layer["type"] == "ROUTING" else None

    def min_spacing(self, name):
        layer = self.layers[name]
        values = [layer["spacing"]] if layer["spacing"] is not None else []
        if layer["table"]:
            values.append(min(min(row) for _, row in layer["table"][1]))
        return min(values) if values else None

    def max_spacing(self, name):
        layer = self.layers[name]
        values = [layer["spacing"] or 0]
        if layer["table"]:
            values.append(max(max(row) for _, row in layer["table"][1]))
        return max(values)

    def pair_spacing(self, name, width, run):
        """The LEF's spacing for two shapes, the wider of them WIDTH wide, with facing edges RUN long."""
        layer = self.layers[name]
        value = layer["spacing"] or 0
        if layer["table"]:
            lengths, rows = layer["table"]
            column = max([index for index, length in enumerate(lengths) if run > length] or [0])
            row = rows[0][1]
            for row_width, values in rows:
                if width > row_width:
                    row = values
            value = max(value, row[column])
        return value


# DEF
def place(orient, x, y, width, height):
    """A macro point in the die, for a component placed at the origin."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def turn(orient, x, y):
    """A point of a pin or via turned about its own origin."""
    return {
        "N": (x, y), "S": (-x, -y), "FN": (-x, y), "FS": (x, -y),
        "W": (-y, x), "E": (y, -x), "FW": (y, x), "FE": (-y, -x),
    }[orient]


def box(a, b):
    return min(a[0], b[0]), min(a[1], b[1]), max(a[0], b[0]), max(a[1], b[1])


def statements(body, source):
    words = []
    for line in body.splitlines():
        for token in TOKEN.findall(line) if '"' in line else line.replace(";", " ; ").split():
            if token != ";":
                words.append(token)
                continue
            if words and words[0] != "-":
                raise Unreadable(f"{source}: a statement starts with '{words[0]}'")
            if words:
                yield words
            words = []
    if words:
        raise Unreadable(f"{source}: unfinished statement '{' '.join(words[:6])}'")


def paths(words):
    """The routing words split at each NEW."""
    found = [[]]
    for word in words:
        if word == "NEW":
            found.append([])
        else:
            found[-1].append(word)
    return [path for path in found if path]


class Def:
    def __init__(self, path, lef):
        self.source = str(path)
        self.lef = lef
        text = Path(path).read_text()
        units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", text, re.M)
        design = re.search(r"^\s*DESIGN (\S+)", text, re.M)
        if not units or not design:
            self.fail("no UNITS or DESIGN")
        self.dbu = int(units[1])
        self.design = design[1]
        self.sections = {match[1]: match[3] for match in
                         re.finditer(r"^\s*([A-Z]+) (\d+) ;(.*?)^\s*END \1\b", text, re.M | re.S)}
        for name in ("COMPONENTS", "NETS", "NONDEFAULTRULES"):
            if name not in self.sections:
                self.fail(f"no {name} section")
        self.vias = dict(lef.vias)
        self.read_vias()
        self.rules = self.read_rules()
        self.blockages = len(re.findall(r"- LAYER", self.sections.get("BLOCKAGES", "")))

    def fail(self, text):
        raise Unreadable(f"{self.source}: {text}")

    def read_vias(self):
        for words in statements(self.sections.get("VIAS", ""), self.source):
            name = words[1]
            options = defaultdict(list)
            for option in " ".join(words[2:]).split("+")[1:]:
                values = [value for value in option.split() if value not in ("(", ")")]
                options[values[0]].append(values[1:])
            shapes = []
            if "VIARULE" in options:
                cut_width, cut_height = (int(v) for v in options["CUTSIZE"][0])
                bottom, _, top = options["LAYERS"][0]
                space_x, space_y = (int(v) for v in options["CUTSPACING"][0])
                enclosure = [int(v) for v in options["ENCLOSURE"][0]]
                rows, columns = (int(v) for v in (options.get("ROWCOL") or [["1", "1"]])[0])
                origin = [int(v) for v in (options.get("ORIGIN") or [["0", "0"]])[0]]
                offset = [int(v) for v in (options.get("OFFSET") or [["0", "0", "0", "0"]])[0]]
                if "PATTERN" in options:
                    self.fail(f"via {name} has a cut PATTERN, which this check does not read")
                half_x = (columns * cut_width + (columns - 1) * space_x) / 2
                half_y = (rows * cut_height + (rows - 1) * space_y) / 2
                for layer, grow, shift in ((bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                    x, y = origin[0] + shift[0], origin[1] + shift[1]
                    shapes.append((layer, x - half_x - grow[0], y - half_y - grow[1], x + half_x + grow[0], y + half_y + grow[1]))
            for values in options.get("RECT", []):
                if values[1] == "MASK":
                    values = values[:1] + values[3:]
                shapes.append((values[0], *box((int(values[1]), int(values[2])), (int(values[3]), int(values[4])))))
            if "POLYGON" in options or not shapes:
                self.fail(f"via {name} has a POLYGON or no shapes")
            self.vias[name] = shapes

    def read_rules(self):
        rules = {}
        for words in statements(self.sections["NONDEFAULTRULES"], self.source):
            layers = {}
            at = 2
            while at < len(words):
                if words[at:at + 2] != ["+", "LAYER"]:
                    at += 1
                    continue
                entry = layers.setdefault(words[at + 2], {})
                at += 3
                while at + 1 < len(words) and words[at] in ("WIDTH", "SPACING", "DIAGWIDTH", "WIREEXT"):
                    entry[words[at]] = int(words[at + 1])
                    at += 2
            rules[words[1]] = layers
        return rules

    def components(self):
        for words in statements(self.sections["COMPONENTS"], self.source):
            at = words.index("(") if "(" in words else None
            if at is None or words[at - 1] not in ("PLACED", "FIXED", "COVER"):
                yield words[1], words[2], None
            else:
                yield words[1], words[2], (int(words[at + 1]), int(words[at + 2]), words[at + 4])

    def pins(self):
        """(net, pin, layer, rectangle) of each shape of the design's own pins."""
        for words in statements(self.sections.get("PINS", ""), self.source):
            name = words[1]
            net = words[words.index("NET") + 1] if "NET" in words else name
            ports = [[[], None]]
            at = 2
            while at < len(words):
                if words[at] != "+":
                    at += 1
                    continue
                key = words[at + 1]
                at += 2
                if key == "PORT" and ports[-1][0]:
                    ports.append([[], None])
                elif key == "LAYER":
                    layer = words[at]
                    at = words.index("(", at)
                    a = (int(words[at + 1]), int(words[at + 2]))
                    b = (int(words[at + 5]), int(words[at + 6]))
                    ports[-1][0].append((layer, a, b))
                    at += 8
                elif key == "VIA":
                    via = words[at]
                    if via not in self.vias:
                        self.fail(f"pin {name} uses the unknown via {via}")
                    x, y = int(words[at + 2]), int(words[at + 3])
                    for layer, x1, y1, x2, y2 in self.vias[via]:
                        ports[-1][0].append((layer, (x1 + x, y1 + y), (x2 + x, y2 + y)))
                elif key == "POLYGON":
                    self.fail(f"pin {name} has a POLYGON, which this check does not read")
                elif key in ("PLACED", "FIXED", "COVER"):
                    ports[-1][1] = (int(words[at + 1]), int(words[at + 2]), words[at + 4])
            for shapes, placement in ports:
                if shapes and placement is None:
                    self.fail(f"pin {name} has shapes but no placement")
                for layer, a, b in shapes:
                    x1, y1, x2, y2 = box(turn(placement[2], *a), turn(placement[2], *b))
                    yield net, name, layer, (x1 + placement[0], y1 + placement[1], x2 + placement[0], y2 + placement[1])

    def nets(self, section, special, only_ruled=False):
        """(name, rule, connections, shapes) of each net; a shape is (layer, rectangle, tapered, via, length)."""
        for words in statements(self.sections.get(section, ""), self.source):
            name = words[1]
            if only_ruled and "NONDEFAULTRULE" not in words:
                continue
            connections = []
            at = 2
            while at < len(words) and words[at] == "(":
                connections.append((words[at + 1], words[at + 2]))
                at = words.index(")", at) + 1
            rule = None
            routes = []
            while at < len(words):
                if words[at] != "+":
                    self.fail(f"net {name}: unexpected '{words[at]}'")
                key = words[at + 1]
                at += 2
                start = at
                # Special wiring carries its own + SHAPE and + STYLE between the points.
                while at < len(words) and not (words[at] == "+" and not (special and words[at + 1] in ("SHAPE", "STYLE", "MASK"))):
                    at += 1
                if key == "NONDEFAULTRULE":
                    rule = words[start]
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "RECT", "POLYGON", "VIA"):
                    routes.append((key, words[start + 1:at] if key == "SHIELD" else words[start:at]))
            if rule is not None and rule not in self.rules:
                self.fail(f"net {name} names the rule {rule}, which NONDEFAULTRULES does not define")
            shapes = []
            for key, route in routes:
                if special:
                    shapes += self.special_route(name, key, route)
                elif key in ("RECT", "POLYGON", "VIA"):
                    self.fail(f"net {name} has a + {key}, which this check does not read")
                else:
                    shapes += self.route(name, route, self.rules.get(rule))
            yield name, rule, connections, shapes

    def width_of(self, layer, rule, tapered):
        if rule and not tapered and "WIDTH" in rule.get(layer, {}):
            return rule[layer]["WIDTH"]
        found = self.lef.routing(layer)
        if not found or found["width"] is None:
            self.fail(f"no routing layer {layer} with a width in the LEF")
        return found["width"]

    def extension(self, layer, rule, tapered, width):
        if rule and not tapered and "WIREEXT" in rule.get(layer, {}):
            return rule[layer]["WIREEXT"]
        return width / 2

    def via_shapes(self, net, via, orient, x, y):
        if not self.vias.get(via):
            self.fail(f"net {net} uses the via {via}, which has no shapes here")
        for layer, x1, y1, x2, y2 in self.vias[via]:
            x1, y1, x2, y2 = box(turn(orient, x1, y1), turn(orient, x2, y2))
            yield layer, (x1 + x, y1 + y, x2 + x, y2 + y)

    def segment(self, net, layer, a, b, width):
        """A wire from point A to B, each point (x, y, extension)."""
        half = width / 2
        if a[1] == b[1]:
            low, high = sorted((a, b))
            return (low[0] - low[2], a[1] - half, high[0] + high[2], a[1] + half), high[0] - low[0]
        if a[0] == b[0]:
            low, high = sorted((a, b), key=lambda point: point[1])
            return (a[0] - half, low[1] - low[2], a[0] + half, high[1] + high[2]), high[1] - low[1]
        self.fail(f"net {net} has a diagonal wire on {layer}")

    def point(self, words, at, last):
        end = words.index(")", at)
        values = words[at + 1:end]
        x = last[0] if values[0] == "*" else int(values[0])
        y = last[1] if values[1] == "*" else int(values[1])
        return x, y, (int(values[2]) if len(values) > 2 else None), end + 1

    def route(self, net, words, rule):
        shapes = []
        for path in paths(words):
            layer = path[0]
            at = 1
            tapered = path[at:at + 1] == ["TAPER"]
            at += tapered
            if path[at:at + 1] in (["TAPERRULE"], ["STYLE"]):
                self.fail(f"net {net} has a {path[at]}, which this check does not read")
            width = self.width_of(layer, rule, tapered)
            last = None
            while at < len(path):
                word = path[at]
                if word == "(":
                    x, y, ext, at = self.point(path, at, last)
                    point = (x, y, self.extension(layer, rule, tapered, width) if ext is None else ext)
                    if last is not None:
                        rect, length = self.segment(net, layer, last, point, width)
                        shapes.append((layer, rect, tapered, False, length))
                    last = point
                elif word == "MASK":
                    at += 2
                elif word == "VIRTUAL":
                    x, y, _, at = self.point(path, at + 1, last)
                    last = (x, y, 0)
                elif word == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) for value in path[at + 2:at + 6])
                    shapes.append((layer, (last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2), tapered, False, 0))
                    at += 7
                else:
                    at += 1
                    orient = "N"
                    if at < len(path) and path[at] in ORIENTS:
                        orient = path[at]
                        at += 1
                    if last is None:
                        self.fail(f"net {net} places the via {word} before any point")
                    landed = []
                    for via_layer, rect in self.via_shapes(net, word, orient, last[0], last[1]):
                        shapes.append((via_layer, rect, tapered, True, 0))
                        landed.append(via_layer)
                    onward = [name for name in landed if self.lef.routing(name) and name != layer]
                    if onward:
                        layer = onward[0]
                        width = self.width_of(layer, rule, tapered)
        return shapes

    def special_route(self, net, key, words):
        if key == "RECT":
            values = [value for value in words if value not in ("(", ")")]
            if values[1:2] == ["MASK"]:
                values = values[:1] + values[3:]
            return [(values[0], box((int(values[1]), int(values[2])), (int(values[3]), int(values[4]))), False, False, 0)]
        if key in ("POLYGON", "VIA"):
            self.fail(f"special net {net} has a + {key}, which this check does not read")
        shapes = []
        for path in paths(words):
            layer, width = path[0], int(path[1])
            at = 2
            last = None
            while at < len(path):
                word = path[at]
                if word == "+":
                    at += 3
                elif word == "(":
                    # Special wires end at their points unless a point gives an extension.
                    x, y, ext, at = self.point(path, at, last)
                    point = (x, y, ext or 0)
                    if last is not None:
                        rect, length = self.segment(net, layer, last, point, width)
                        shapes.append((layer, rect, False, False, length))
                    last = point
                elif word == "MASK":
                    at += 2
                else:
                    at += 1
                    orient = "N"
                    if at < len(path) and path[at] in ORIENTS:
                        orient = path[at]
                        at += 1
                    columns, rows, step_x, step_y = 1, 1, 0, 0
                    if path[at:at + 1] == ["DO"]:
                        columns, rows = int(path[at + 1]), int(path[at + 3])
                        step_x, step_y = int(path[at + 5]), int(path[at + 6])
                        at += 7
                    for column in range(columns):
                        for row in range(rows):
                            x, y = last[0] + column * step_x, last[1] + row * step_y
                            for via_layer, rect in self.via_shapes(net, word, orient, x, y):
                                shapes.append((via_layer, rect, False, True, 0))
        return shapes


# GEOMETRY
def buckets(rect, grow):
    x1, y1, x2, y2 = rect
    for bx in range(int((x1 - grow) // BUCKET), int((x2 + grow) // BUCKET) + 1):
        for by in range(int((y1 - grow) // BUCKET), int((y2 + grow) // BUCKET) + 1):
            yield bx, by


def gap(a, b):
    """Distance of two rectangles, the length of their facing edges and the middle of the gap."""
    dx = max(b[0] - a[2], a[0] - b[2], 0)
    dy = max(b[1] - a[3], a[1] - b[3], 0)
    run_x = min(a[2], b[2]) - max(a[0], b[0])
    run_y = min(a[3], b[3]) - max(a[1], b[1])
    if dx == 0 and dy == 0:
        run = max(run_x, run_y)
    elif dx == 0:
        run = run_x
    elif dy == 0:
        run = run_y
    else:
        run = -1
    x = (max(a[0], b[0]) + min(a[2], b[2])) / 2
    y = (max(a[1], b[1]) + min(a[3], b[3])) / 2
    return math.hypot(dx, dy), run, x, y


def width(rect):
    return min(rect[2] - rect[0], rect[3] - rect[1])


def checked_layers(layout, lef):
    """Layers of each rule whose spacing exceeds the LEF's."""
    checked = {}
    problems = []
    for rule, layers in layout.rules.items():
        checked[rule] = {}
        for layer, entry in layers.items():
            if not lef.routing(layer):
                problems.append(f"rule {rule} names {layer}, which is not a routing layer of the LEF")
            elif lef.min_spacing(layer) is None or lef.layers[layer]["unread"]:
                problems.append(f"rule {rule} names {layer}, whose spacing in the LEF this check cannot read")
            elif entry.get("SPACING", 0) > lef.min_spacing(layer):
                checked[rule][layer] = entry["SPACING"]
    if problems:
        raise Unreadable("; ".join(problems))
    return checked


def measure(layout, lef):
    checked = checked_layers(layout, lef)
    layers = {layer for rule in checked.values() for layer in rule}
    reach = {layer: max([lef.max_spacing(layer)] + [rule.get(layer, 0) for rule in checked.values()]) for layer in layers}

    # RULED NETS
    ruled = {name: (rule, connections, shapes)
             for name, rule, connections, shapes in layout.nets("NETS", False, only_ruled=True) if rule}
    if not ruled:
        layout.fail("no net names a non-default rule")
    interest = defaultdict(set)
    for rule, connections, shapes in ruled.values():
        for layer, rect, tapered, is_via, length in shapes:
            if not tapered and layer in checked[rule]:
                interest[layer].update(buckets(rect, reach[layer]))

    # OTHER SHAPES NEAR THEM
    index = {layer: defaultdict(list) for layer in layers}
    others = []

    def add(layer, rect, owner, kind, label, inst=None):
        keys = [key for key in buckets(rect, 0) if key in interest.get(layer, ())]
        if keys:
            others.append((rect, owner, kind, label, inst))
            for key in keys:
                index[layer][key].append(len(others) - 1)

    pin_nets = {}
    every_instance = {}
    for section, special in (("NETS", False), ("SPECIALNETS", True)):
        for name, rule, connections, shapes in layout.nets(section, special):
            for inst, pin in connections:
                if inst == "*":
                    every_instance[pin] = name
                elif inst != "PIN":
                    pin_nets[(inst, pin)] = name
            for layer, rect, tapered, is_via, length in shapes:
                kind = ("special via" if is_via else "special wire") if special else ("via" if is_via else "wire")
                add(layer, rect, name, kind, name)
    for net, pin, layer, rect in layout.pins():
        add(layer, rect, net, "design pin", f"PIN {pin}")

    missing = set()
    instances = 0
    for inst, master, placement in layout.components():
        macro = lef.macros.get(master)
        if macro is None:
            missing.add(master)
            continue
        if placement is None:
            continue
        instances += 1
        x, y, orient = placement
        size_x, size_y = macro["size"]
        origin_x, origin_y = macro["origin"]
        outline = (x, y, x + size_x, y + size_y) if orient in ("N", "S", "FN", "FS") else (x, y, x + size_y, y + size_x)
        if not any(key in keys for keys in interest.values() for key in buckets(outline, 0)):
            continue

        def moved(shape):
            a = place(orient, shape[1] + origin_x, shape[2] + origin_y, size_x, size_y)
            b = place(orient, shape[3] + origin_x, shape[4] + origin_y, size_x, size_y)
            x1, y1, x2, y2 = box(a, b)
            return x1 + x, y1 + y, x2 + x, y2 + y

        for pin, shapes in macro["pins"].items():
            net = pin_nets.get((inst, pin)) or every_instance.get(pin) or ("unconnected", inst, pin)
            for shape in shapes:
                add(shape[0], moved(shape), net, "cell pin", f"{inst}/{pin}", inst)
        for shape in macro["obs"]:
            add(shape[0], moved(shape), ("obstruction", inst), "obstruction", f"{inst} ({master})", inst)
    if missing:
        layout.fail(f"no LEF macro for {', '.join(sorted(missing)[:5])}")

    # JOINED SHAPES
    # Touching shapes of one owner count as one, so that stacked via pads, or a route along a
    # clock wire, give one place each.
    parent = list(range(len(others)))

    def find(item):
        while parent[item] != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    for layer_index in index.values():
        for members in layer_index.values():
            by_owner = defaultdict(list)
            for item in members:
                by_owner[others[item][1]].append(item)
            for group in by_owner.values():
                for at, first in enumerate(group):
                    for second in group[at + 1:]:
                        if find(first) != find(second) and gap(others[first][0], others[second][0])[0] == 0:
                            parent[find(first)] = find(second)

    # DISTANCES
    results = []
    for rule in sorted(checked):
        nets = {name: entry for name, entry in ruled.items() if entry[0] == rule}
        if not nets or not checked[rule]:
            continue
        result = {"rule": rule, "nets": len(nets), "layers": checked[rule], "places": {}, "entered": 0,
                  "length": defaultdict(float), "tapered": defaultdict(float), "vias": defaultdict(int),
                  "shapes": defaultdict(int), "wired": set(), "closest": {}}
        places = result["places"]
        for name, (_, connections, shapes) in nets.items():
            own = {inst for inst, pin in connections}
            for layer, rect, tapered, is_via, length in shapes:
                if layer not in checked[rule]:
                    continue
                if tapered:
                    result["tapered"][layer] += length
                    continue
                result["length"][layer] += length
                result["vias"][layer] += is_via
                result["shapes"][layer] += 1
                result["wired"].add(name)
                near = {item for key in buckets(rect, reach[layer]) for item in index[layer].get(key, ())}

                # A wire that lands on its own pin of a block lies inside that block's obstruction.
                entered = {others[item][4] for item in near if others[item][1] == name and others[item][2] == "cell pin"
                           and others[item][4] in own and gap(rect, others[item][0])[0] == 0}
                for item in near:
                    other, owner, kind, label, inst = others[item]
                    if owner == name:
                        continue
                    if kind == "obstruction" and inst in entered:
                        result["entered"] += 1
                        continue
                    distance, run, x, y = gap(rect, other)
                    if distance >= reach[layer]:
                        continue
                    result["closest"][layer] = min(distance, result["closest"].get(layer, distance))
                    other_width = lef.layers[layer]["width"] if kind == "obstruction" and lef.obs_min_spacing else width(other)
                    lef_need = lef.pair_spacing(layer, max(width(rect), other_width), run)
                    need = max(checked[rule][layer], lef_need)
                    key = (name, find(item))
                    if distance < need and (key not in places or distance < places[key][0]):
                        places[key] = (distance, need, lef_need, layer, x, y, name, label, kind)
        results.append(result)
    return ruled, instances, len(others), results


def report(layout, lef, ruled, instances, others, results):
    dbu = layout.dbu
    lines = [f"ndr spacing {layout.design}: {len(ruled)} nets with a rule, {instances} placed instances, "
             f"{others} shapes of other owners within reach"]
    lines += textwrap.wrap(f"measured: {MEASURE}", 100, initial_indent="  ", subsequent_indent="    ")
    unchecked = sorted({layer for rule in layout.rules.values() for layer in rule}
                       - {layer for result in results for layer in result["layers"]})
    lines.append(f"  layers where no rule exceeds the LEF's spacing: {', '.join(unchecked) or 'none'}")
    if layout.blockages:
        lines.append(f"  routing blockages, which are not metal and are not measured: {layout.blockages}")
    for result in results:
        places = sorted(result["places"].values())
        lines.append("")
        lines.append(f"rule {result['rule']}: {result['nets']} nets, {len(result['wired'])} with untapered shapes "
                     f"on the layers where the rule's spacing exceeds the LEF's")
        lines.append(f"  {'layer':6} {'rule nm':>7} {'LEF nm':>6} {'wire um':>9} {'taper um':>9} {'vias':>6} {'shapes':>7}"
                     f" {'closest nm':>10} {'< need':>7} {'< LEF':>6}")
        for layer, spacing in sorted(result["layers"].items()):
            on_layer = [place_ for place_ in places if place_[3] == layer]
            closest = f"{result['closest'][layer] * 1000 / dbu:.1f}" if layer in result["closest"] else "-"
            lines.append(f"  {layer:6} {spacing * 1000 / dbu:7.0f} {lef.min_spacing(layer) * 1000 / dbu:6.0f} "
                         f"{result['length'][layer] / dbu:9.1f} {result['tapered'][layer] / dbu:9.1f} "
                         f"{result['vias'][layer]:6d} {result['shapes'][layer]:7d} {closest:>10} {len(on_layer):7d} "
                         f"{sum(1 for place_ in on_layer if place_[0] < place_[2]):6d}")
        kinds = defaultdict(int)
        for place_ in places:
            kinds[place_[8]] += 1
        lines.append(f"  places of {result['rule']} under the need: {len(places)}, under the LEF's spacing: "
                     f"{sum(1 for place_ in places if place_[0] < place_[2])}"
                     + (" (" + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())) + ")" if kinds else ""))
        if result["entered"]:
            lines.append(f"  obstruction pairs left out where the wire lands on its own block pin: {result['entered']}")
        if places:
            lines.append(f"  closest {min(SHOWN, len(places))}:")
            lines.append(f"    {'nm':>5} {'need':>5} {'layer':5} {'x um':>9} {'y um':>9}  {'net':36} other")
            for distance, need, _, layer, x, y, name, label, kind in places[:SHOWN]:
                lines.append(f"    {distance * 1000 / dbu:5.1f} {need * 1000 / dbu:5.0f} {layer:5} {x / dbu:9.3f} {y / dbu:9.3f}"
                             f"  {name:36} {label} ({kind})")
    failed = sum(len(result["places"]) for result in results)
    lines.append("")
    lines.append(f"FAIL  ndr spacing: {failed} places under a rule's spacing" if failed else "PASS  ndr spacing")
    return lines, bool(failed)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech", required=True, help="technology LEF")
    parser.add_argument("--lef", action="append", default=[], help="cell, memory or block LEF")
    parser.add_argument("def_file")
    args = parser.parse_args()

    try:
        for path in [args.tech, *args.lef, args.def_file]:
            if not Path(path).is_file():
                raise Unreadable(f"{path} is missing")
        with open(args.def_file) as file:
            units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", file.read(100000), re.M)
        if not units:
            raise Unreadable(f"{args.def_file}: no UNITS")
        lef = Lef(int(units[1]))
        for path in [args.tech, *args.lef]:
            lef.read(path)
        layout = Def(args.def_file, lef)
        lines, failed = report(layout, lef, *measure(layout, lef))
    except (Unreadable, KeyError, IndexError, ValueError) as error:
        print(f"FAIL  ndr spacing: {error}")
        return 1
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
