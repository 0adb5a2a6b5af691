#!/usr/bin/env python3
"""Compare the block's abstract (LEF) with the final DEF: outline, pins, supply straps and obstructions."""

import argparse
import re
import sys
import time
from collections import defaultdict

# Supply straps of the integration notes, Power table: first centre, last centre and count in um,
# all 1.6 um wide and 10 um apart. The M9 straps run from y = 1.071 to 206.559 um.
STRAP_PITCH_UM = 10.0
STRAP_WIDTH_UM = 1.6
DOCUMENTED_STRAPS = {
    ("VDD", "M9"): (8.58, 288.58, 29),
    ("VSS", "M9"): (3.58, 283.58, 29),
    ("VDD", "M8"): (8.58, 198.58, 20),
    ("VSS", "M8"): (3.58, 203.58, 21),
}
M9_STRAP_SPAN_UM = (1.071, 206.559)
STRAP_DIRECTION = {"M9": "vertical", "M8": "horizontal"}
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}

METAL_LAYERS = [f"M{number}" for number in range(1, 10)]

# A signal pin of the abstract may differ from the DEF by the rounding of one database unit
PIN_TOLERANCE = 1

EXAMPLES_PER_LAYER = 10
ORIENTS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


class FormatError(Exception):
    pass


def orient_rect(rect, orient):
    transform = ORIENTS[orient]
    ax, ay = transform(rect[0], rect[1])
    bx, by = transform(rect[2], rect[3])
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def normal_rect(x0, y0, x1, y1):
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def half_up(value):
    """Half of value, rounded away from the wire's centre line where it is odd"""
    return (value + 1) // 2


# LEF

LEF_TOKEN = re.compile(r'"[^"]*"|#[^\n]*|;|[^\s";]+')


class LefTokens:
    def __init__(self, path):
        self.path = path
        with open(path) as file:
            self.words = [word for word in LEF_TOKEN.findall(file.read()) if not word.startswith("#")]
        self.position = 0

    def done(self):
        return self.position >= len(self.words)

    def next(self):
        if self.done():
            raise FormatError(f"{self.path}: ends inside a statement")
        word = self.words[self.position]
        self.position += 1
        return word

    def peek(self):
        return None if self.done() else self.words[self.position]

    def statement(self):
        start = self.position
        while self.next() != ";":
            pass
        return self.words[start:self.position - 1]

    def at_end(self, name):
        return self.peek() == "END" and self.position + 1 < len(self.words) and self.words[self.position + 1] == name

    def skip_block(self, name):
        while not self.at_end(name):
            self.next()
        self.position += 2


class Units:
    def __init__(self, dbu, path):
        self.dbu = dbu
        self.path = path
        self.off_grid = []

    def convert(self, text):
        try:
            value = float(text) * self.dbu
        except ValueError:
            raise FormatError(f"{self.path}: '{text}' is not a number")
        rounded = round(value)
        if abs(value - rounded) > 1e-6:
            self.off_grid.append(text)
        return rounded

    def rect(self, words):
        if len(words) != 4:
            raise FormatError(f"{self.path}: RECT with {len(words)} values")
        return normal_rect(*(self.convert(word) for word in words))


def read_geometry(tokens, units, where):
    """LAYER and RECT statements up to a bare END, as (layer, rect) pairs"""
    shapes = []
    layer = None
    while True:
        if tokens.peek() == "END":
            tokens.next()
            return shapes
        words = tokens.statement()
        if not words:
            continue
        keyword = words[0]
        if keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            values = words[1:]
            if values and values[0] == "MASK":
                values = values[2:]
            if layer is None:
                raise FormatError(f"{tokens.path}: RECT before LAYER in {where}")
            shapes.append((layer, units.rect(values)))
        elif keyword in ("CLASS", "WIDTH"):
            continue
        else:
            raise FormatError(f"{tokens.path}: {keyword} in {where} is not read by this check")


def read_tech(path, dbu):
    tokens = LefTokens(path)
    units = Units(dbu, path)
    layers = {}
    vias = {}
    while not tokens.done():
        word = tokens.next()
        if word == "LAYER":
            name = tokens.next()
            info = layers.setdefault(name, {})
            while not tokens.at_end(name):
                words = tokens.statement()
                if words[:1] == ["TYPE"]:
                    info["type"] = words[1]
                elif len(words) == 2 and words[0] in ("WIDTH", "SPACING") and words[0].lower() not in info:
                    info[words[0].lower()] = units.convert(words[1])
                elif words[:2] == ["SPACINGTABLE", "PARALLELRUNLENGTH"] and "WIDTH" in words:
                    info.setdefault("table_spacing", units.convert(words[words.index("WIDTH") + 2]))
            tokens.position += 2
        elif word == "VIA":
            name = tokens.next()
            if tokens.peek() and tokens.peek().upper() == "DEFAULT":
                tokens.next()
            shapes = []
            layer = None
            while not tokens.at_end(name):
                words = tokens.statement()
                if words[:1] == ["LAYER"]:
                    layer = words[1]
                elif words[:1] == ["RECT"]:
                    shapes.append((layer, units.rect(words[1:])))
                elif words[:1] in (["RESISTANCE"], ["PROPERTY"]):
                    continue
                else:
                    raise FormatError(f"{path}: via {name} has '{' '.join(words[:2])}', which is not read")
            tokens.position += 2
            vias[name] = shapes
        elif word in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            tokens.skip_block(tokens.next())
        elif word in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
            tokens.skip_block(word)
        elif word == "END":
            break
        else:
            tokens.position -= 1
            tokens.statement()
    if units.off_grid:
        raise FormatError(f"{path}: {len(units.off_grid)} values off the database grid, such as {units.off_grid[0]}")
    for info in layers.values():
        if "spacing" not in info and "table_spacing" in info:
            info["spacing"] = info["table_spacing"]
    routing = {name for name, info in layers.items() if info.get("type") == "ROUTING"}
    missing = [name for name in METAL_LAYERS if name not in routing or not {"width", "spacing"} <= set(layers[name])]
    if missing:
        raise FormatError(f"{path}: no routing layer with a width and spacing for {', '.join(missing)}")
    return layers, vias


PIN_SKIPPED = ("SHAPE", "TAPERRULE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "PROPERTY")


def read_abstract(path, dbu):
    tokens = LefTokens(path)
    units = Units(dbu, path)
    lef = {"units": None, "macros": {}}
    while not tokens.done():
        word = tokens.next()
        if word == "UNITS":
            while not tokens.at_end("UNITS"):
                words = tokens.statement()
                if words[:2] == ["DATABASE", "MICRONS"]:
                    lef["units"] = int(words[2])
            tokens.position += 2
        elif word == "MACRO":
            name = tokens.next()
            macro = {"class": None, "foreign": None, "origin": None, "size": None, "pins": {},
                     "obstructions": defaultdict(list)}
            lef["macros"][name] = macro
            while not tokens.at_end(name):
                keyword = tokens.peek()
                if keyword == "PIN":
                    tokens.next()
                    read_lef_pin(tokens, units, macro)
                elif keyword == "OBS":
                    tokens.next()
                    for layer, rect in read_geometry(tokens, units, "OBS"):
                        macro["obstructions"][layer].append(rect)
                else:
                    words = tokens.statement()
                    if words[0] == "CLASS":
                        macro["class"] = " ".join(words[1:])
                    elif words[0] == "FOREIGN":
                        macro["foreign"] = words[1]
                    elif words[0] == "ORIGIN":
                        macro["origin"] = (units.convert(words[1]), units.convert(words[2]))
                    elif words[0] == "SIZE" and len(words) == 4 and words[2] == "BY":
                        macro["size"] = (units.convert(words[1]), units.convert(words[3]))
                    elif words[0] not in ("SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"):
                        raise FormatError(f"{path}: macro statement {words[0]} is not read by this check")
            tokens.position += 2
        elif word == "END":
            break
        else:
            tokens.position -= 1
            tokens.statement()
    return lef, units.off_grid


def read_lef_pin(tokens, units, macro):
    name = tokens.next()
    pin = {"direction": None, "use": "SIGNAL", "ports": []}
    if name in macro["pins"]:
        raise FormatError(f"{tokens.path}: pin {name} is given twice")
    macro["pins"][name] = pin
    while not tokens.at_end(name):
        if tokens.peek() == "PORT":
            tokens.next()
            pin["ports"].append(read_geometry(tokens, units, f"pin {name}"))
            continue
        words = tokens.statement()
        if words[0] == "DIRECTION":
            pin["direction"] = words[1]
        elif words[0] == "USE":
            pin["use"] = words[1]
        elif words[0].startswith("ANTENNA") or words[0] in PIN_SKIPPED:
            continue
        else:
            raise FormatError(f"{tokens.path}: pin {name} has {words[0]}, which is not read by this check")
    tokens.position += 2


# DEF

def def_words(line):
    words = line.split()
    if ";" in line:
        split = []
        for word in words:
            if len(word) > 1 and word.endswith(";"):
                split.extend((word[:-1], ";"))
            else:
                split.append(word)
        return split
    return words


def def_statements(lines, section):
    """Statements of a section as word lists without the closing semicolon"""
    words = []
    for line in lines:
        if line.startswith("END ") and line.split()[:2] == ["END", section]:
            if words:
                raise FormatError(f"the {section} section ends inside a statement")
            return
        for word in def_words(line):
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    raise FormatError(f"no END {section}")


def point(words, index, last):
    """( x y [extension] ) at index, with * for the coordinate of the last point"""
    x = words[index + 1]
    y = words[index + 2]
    x = last[0] if x == "*" else int(x)
    y = last[1] if y == "*" else int(y)
    if words[index + 3] == ")":
        return x, y, None, index + 4
    if words[index + 4] != ")":
        raise FormatError(f"unreadable point at '{' '.join(words[index:index + 5])}'")
    return x, y, int(words[index + 3]), index + 5


def wire_rect(start, end, width, extension_start, extension_end):
    half = half_up(width)
    x0, y0 = start
    x1, y1 = end
    if y0 == y1:
        if x1 < x0:
            x0, x1, extension_start, extension_end = x1, x0, extension_end, extension_start
        return (x0 - extension_start, y0 - half, x1 + extension_end, y0 + half)
    if x0 == x1:
        if y1 < y0:
            y0, y1, extension_start, extension_end = y1, y0, extension_end, extension_start
        return (x0 - half, y0 - extension_start, x0 + half, y1 + extension_end)
    raise FormatError(f"diagonal wire from {start} to {end}")


# Net attributes without shapes. Any other, such as a subnet with its own wiring, stops the check.
NET_ATTRIBUTES = {"USE", "SOURCE", "WEIGHT", "PROPERTY", "ORIGINAL", "PATTERN", "ESTCAP", "SHIELDNET", "XTALK",
                  "NONDEFAULTRULE", "FIXEDBUMP", "FREQUENCY", "VOLTAGE"}


class Design:
    """What the check takes from the DEF. Every metal shape goes to the shape checker as it is read."""

    def __init__(self, path):
        self.path = path
        self.tech_layers = {}
        self.vias = {}
        self.checker = None
        self.name = None
        self.dbu = None
        self.die = None
        self.rules = {}
        self.pins = {}
        self.straps = defaultdict(list)
        self.counts = defaultdict(int)

    def use(self, tech_layers, tech_vias, checker):
        self.tech_layers = tech_layers
        self.vias = {name: self.via_entry(shapes) for name, shapes in tech_vias.items()}
        self.checker = checker

    def via_entry(self, shapes):
        metals = {}
        for layer, rect in shapes:
            if self.tech_layers.get(layer, {}).get("type") == "ROUTING":
                metals.setdefault(layer, []).append(rect)
        return metals

    def read_header(self):
        with open(self.path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["DESIGN"]:
                    self.name = words[1]
                elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.dbu = int(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = [int(word) for word in words[1:] if word not in ("(", ")", ";")]
                    if len(values) != 4:
                        raise FormatError(f"{self.path}: DIEAREA is not a rectangle")
                    self.die = normal_rect(*values)
                elif words[:1] in (["VIAS"], ["COMPONENTS"], ["PINS"]):
                    break
        if self.dbu is None or self.die is None:
            raise FormatError(f"{self.path}: no UNITS or DIEAREA before the first section")

    def read(self):
        sections = {"VIAS": self.read_vias, "NONDEFAULTRULES": self.read_rules, "PINS": self.read_pins,
                    "SPECIALNETS": self.read_special_nets, "NETS": self.read_nets,
                    "COMPONENTS": self.count_components, "FILLS": self.refuse_fills}
        with open(self.path, buffering=1 << 22) as file:
            for line in file:
                words = line.split()
                if words and words[0] in sections and len(words) >= 2 and words[-1] == ";":
                    sections[words[0]](file)
        for section in ("PINS", "SPECIALNETS", "NETS"):
            if section not in self.counts:
                raise FormatError(f"{self.path}: no {section} section")

    def count_components(self, file):
        count = 0
        for line in file:
            if line.startswith("END COMPONENTS"):
                self.counts["COMPONENTS"] = count
                return
            if line.lstrip().startswith("- "):
                count += 1
        raise FormatError(f"{self.path}: no END COMPONENTS")

    def refuse_fills(self, file):
        for words in def_statements(file, "FILLS"):
            raise FormatError(f"{self.path}: the FILLS section holds metal, which this check does not read")

    def read_vias(self, file):
        for words in def_statements(file, "VIAS"):
            name = words[1]
            options = self.options(words[2:])
            metals = {}
            if "VIARULE" in options:
                cut_x, cut_y = (int(value) for value in options["CUTSIZE"])
                bottom, _, top = options["LAYERS"]
                space_x, space_y = (int(value) for value in options["CUTSPACING"])
                enclosure = [int(value) for value in options["ENCLOSURE"]]
                rows, columns = (int(value) for value in options.get("ROWCOL", ("1", "1")))
                origin = [int(value) for value in options.get("ORIGIN", ("0", "0"))]
                offset = [int(value) for value in options.get("OFFSET", ("0", "0", "0", "0"))]
                width = columns * cut_x + (columns - 1) * space_x
                height = rows * cut_y + (rows - 1) * space_y
                for layer, (enclose_x, enclose_y), (shift_x, shift_y) in (
                        (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                    x = origin[0] + shift_x
                    y = origin[1] + shift_y
                    metals[layer] = [(x - half_up(width) - enclose_x, y - half_up(height) - enclose_y,
                                      x + half_up(width) + enclose_x, y + half_up(height) + enclose_y)]
            else:
                index = 2
                while index < len(words):
                    if words[index:index + 2] == ["+", "RECT"]:
                        layer = words[index + 2]
                        index += 3
                        if words[index] == "+" and words[index + 1] == "MASK":
                            index += 3
                        values = [int(words[i]) for i in (index + 1, index + 2, index + 5, index + 6)]
                        metals.setdefault(layer, []).append(normal_rect(*values))
                        index += 8
                    else:
                        raise FormatError(f"{self.path}: via {name} has '{' '.join(words[index:index + 2])}'")
            self.vias[name] = {layer: rects for layer, rects in metals.items()
                               if self.tech_layers.get(layer, {}).get("type") == "ROUTING"}

    @staticmethod
    def options(words):
        options = {}
        key = None
        for word in words:
            if word == "+":
                key = None
            elif key is None:
                key = word
                options[key] = []
            else:
                options[key].append(word)
        return options

    def read_rules(self, file):
        for words in def_statements(file, "NONDEFAULTRULES"):
            widths = {}
            for index, word in enumerate(words):
                if word == "LAYER" and words[index + 2] == "WIDTH":
                    widths[words[index + 1]] = int(words[index + 3])
            self.rules[words[1]] = widths

    def read_pins(self, file):
        count = 0
        for words in def_statements(file, "PINS"):
            count += 1
            name = words[1]
            pin = {"net": None, "special": False, "direction": None, "use": "SIGNAL", "shapes": []}
            ports = [{"shapes": [], "place": None}]
            index = 2
            while index < len(words):
                if words[index] != "+":
                    raise FormatError(f"{self.path}: pin {name}: unread '{words[index]}'")
                keyword = words[index + 1]
                if keyword == "NET":
                    pin["net"] = words[index + 2]
                    index += 3
                elif keyword == "SPECIAL":
                    pin["special"] = True
                    index += 2
                elif keyword == "DIRECTION":
                    pin["direction"] = words[index + 2]
                    index += 3
                elif keyword == "USE":
                    pin["use"] = words[index + 2]
                    index += 3
                elif keyword == "PORT":
                    if ports[-1]["shapes"] or ports[-1]["place"]:
                        ports.append({"shapes": [], "place": None})
                    index += 2
                elif keyword == "LAYER":
                    layer = words[index + 2]
                    index = words.index("(", index)
                    values = [int(words[i]) for i in (index + 1, index + 2, index + 5, index + 6)]
                    ports[-1]["shapes"].append((layer, normal_rect(*values)))
                    index += 8
                elif keyword in ("FIXED", "PLACED", "COVER"):
                    ports[-1]["place"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                    index += 7
                else:
                    raise FormatError(f"{self.path}: pin {name} has + {keyword}, which is not read by this check")
            for port in ports:
                if port["shapes"] and not port["place"]:
                    raise FormatError(f"{self.path}: pin {name} has shapes without a placement")
                for layer, rect in port["shapes"]:
                    x, y, orient = port["place"]
                    x0, y0, x1, y1 = orient_rect(rect, orient)
                    pin["shapes"].append((layer, (x0 + x, y0 + y, x1 + x, y1 + y)))
            self.pins[name] = pin
            for layer, rect in pin["shapes"]:
                self.checker.add(layer, rect, name, "pin")
        self.counts["PINS"] = count

    def place_via(self, name, x, y, net, orient="N"):
        metals = self.vias.get(name)
        if metals is None:
            raise FormatError(f"{self.path}: net {net} uses via {name}, defined in neither the DEF nor the tech LEF")
        for layer, rects in metals.items():
            for rect in rects:
                if orient != "N":
                    rect = orient_rect(rect, orient)
                self.checker.add(layer, (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y), net, name)
        return metals

    def read_special_nets(self, file):
        count = 0
        for words in def_statements(file, "SPECIALNETS"):
            count += 1
            net = words[1]
            index = 2
            while index < len(words):
                word = words[index]
                if word == "(":
                    index = words.index(")", index) + 1
                elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "SHIELD"):
                    index += 3 if words[index + 1] == "SHIELD" else 2
                    index = self.special_route(words, index, net)
                elif word == "+" and words[index + 1] in ("RECT", "POLYGON"):
                    index = self.special_figure(words, index, net)
                elif word == "+" and words[index + 1] in NET_ATTRIBUTES:
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise FormatError(f"{self.path}: special net {net}: unread '{' '.join(words[index:index + 2])}'")
        self.counts["SPECIALNETS"] = count

    def special_figure(self, words, index, net):
        kind = words[index + 1]
        layer = words[index + 2]
        index += 3
        values = []
        while index < len(words) and words[index] != "+":
            if words[index] not in ("(", ")"):
                values.append(int(words[index]))
            index += 1
        xs = values[0::2]
        ys = values[1::2]
        if kind == "RECT" and len(values) != 4:
            raise FormatError(f"{self.path}: special net {net}: RECT with {len(values)} values")
        # A polygon is taken as its bounding box, which can only ask for more cover
        self.checker.add(layer, (min(xs), min(ys), max(xs), max(ys)), net, kind.lower())
        return index

    def special_route(self, words, index, net):
        while True:
            layer = words[index]
            width = int(words[index + 1])
            index += 2
            shape = None
            while words[index] == "+":
                if words[index + 1] == "SHAPE":
                    shape = words[index + 2]
                elif words[index + 1] not in ("STYLE", "MASK"):
                    return index
                index += 3
            last = None
            while index < len(words):
                word = words[index]
                if word == "(":
                    x, y, extension, index = point(words, index, last)
                    if last is not None and width > 0:
                        extension_start = last[2] or 0
                        rect = wire_rect(last[:2], (x, y), width, extension_start, extension or 0)
                        self.checker.add(layer, rect, net, "wire")
                        if net in SUPPLIES and layer in STRAP_DIRECTION and shape == "STRIPE":
                            self.straps[net, layer].append(rect)
                    last = (x, y, extension)
                elif word == "NEW":
                    index += 1
                    break
                elif word == "+" or word == ";":
                    return index
                elif word == "MASK":
                    index += 2
                else:
                    repeat = (1, 1, 0, 0)
                    after = index + 1
                    if words[after:after + 1] == ["DO"]:
                        repeat = tuple(int(words[i]) for i in (after + 1, after + 3, after + 5, after + 6))
                        after += 7
                    for column in range(repeat[0]):
                        for row in range(repeat[1]):
                            metals = self.place_via(word, last[0] + column * repeat[2], last[1] + row * repeat[3], net)
                    layer = next((name for name in metals if name != layer), layer)
                    index = after
            else:
                return index

    def read_nets(self, file):
        count = 0
        default_widths = {name: info["width"] for name, info in self.tech_layers.items() if "width" in info}
        for words in def_statements(file, "NETS"):
            count += 1
            net = words[1]
            widths = default_widths
            if "NONDEFAULTRULE" in words:
                rule = words[words.index("NONDEFAULTRULE") + 1]
                if rule not in self.rules:
                    raise FormatError(f"{self.path}: net {net} names the rule {rule}, which the DEF does not define")
                widths = dict(default_widths, **self.rules[rule])
            index = 2
            while index < len(words):
                word = words[index]
                if word == "(":
                    index = words.index(")", index) + 1
                elif word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index = self.route(words, index + 2, net, widths, default_widths)
                elif word == "+" and words[index + 1] in NET_ATTRIBUTES:
                    index += 2
                    while index < len(words) and words[index] != "+":
                        index += 1
                else:
                    raise FormatError(f"{self.path}: net {net}: unread '{' '.join(words[index:index + 2])}'")
        self.counts["NETS"] = count

    def route(self, words, index, net, widths, default_widths):
        checker = self.checker
        while True:
            layer = words[index]
            index += 1
            segment_widths = widths
            if words[index] == "TAPER":
                segment_widths = default_widths
                index += 1
            elif words[index] == "TAPERRULE":
                segment_widths = dict(default_widths, **self.rules.get(words[index + 1], {}))
                index += 2
            if words[index] == "STYLE":
                raise FormatError(f"{self.path}: net {net} has a wire STYLE, which is not read by this check")
            last = None
            while True:
                word = words[index]
                if word == "(":
                    x, y, extension, index = point(words, index, last)
                    if last is not None:
                        width = segment_widths[layer]
                        half = half_up(width)
                        rect = wire_rect(last[:2], (x, y), width,
                                         half if last[2] is None else last[2], half if extension is None else extension)
                        checker.add(layer, rect, net, "wire")
                    last = (x, y, extension)
                elif word == "RECT":
                    dx0, dy0, dx1, dy1 = (int(words[i]) for i in range(index + 2, index + 6))
                    checker.add(layer, (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1), net, "patch")
                    index += 7
                elif word == "NEW":
                    index += 1
                    break
                elif word == "+":
                    return index
                elif word == "MASK":
                    index += 2
                elif word == "VIRTUAL":
                    x, y, _, index = point(words, index + 1, last)
                    last = (x, y, None)
                else:
                    index += 1
                    orient = "N"
                    if index < len(words) and words[index] in ORIENTS:
                        orient = words[index]
                        index += 1
                    metals = self.place_via(word, last[0], last[1], net, orient)
                    layer = next((name for name in metals if name != layer), layer)
                    last = (last[0], last[1], None)
                if index >= len(words):
                    return index


# Uncovered area of each layer and the check of the DEF's shapes against it

def subtract(outline, rects):
    """Outline minus the union of rects, as disjoint rectangles in vertical slabs"""
    ox0, oy0, ox1, oy1 = outline
    clipped = []
    for x0, y0, x1, y1 in rects:
        x0, y0, x1, y1 = max(x0, ox0), max(y0, oy0), min(x1, ox1), min(y1, oy1)
        if x0 < x1 and y0 < y1:
            clipped.append((x0, y0, x1, y1))
    edges = sorted({ox0, ox1} | {rect[0] for rect in clipped} | {rect[2] for rect in clipped})
    clipped.sort()
    result = []
    active = []
    next_rect = 0
    open_start = None
    open_gaps = ()
    for left, right in zip(edges, edges[1:]):
        active = [rect for rect in active if rect[2] > left]
        while next_rect < len(clipped) and clipped[next_rect][0] <= left:
            if clipped[next_rect][2] > left:
                active.append(clipped[next_rect])
            next_rect += 1
        gaps = []
        y = oy0
        for _, y0, _, y1 in sorted(active, key=lambda rect: rect[1]):
            if y0 > y:
                gaps.append((y, y0))
            y = max(y, y1)
        if y < oy1:
            gaps.append((y, oy1))
        gaps = tuple(gaps)
        if gaps != open_gaps:
            result.extend((open_start, y0, left, y1) for y0, y1 in open_gaps)
            open_start = left
            open_gaps = gaps
    result.extend((open_start, y0, ox1, y1) for y0, y1 in open_gaps)
    return result


class LayerCheck:
    """Uncovered rectangles of one layer in a grid of cells, with a summed table of occupied cells"""

    CELL = 1000

    def __init__(self, name, outline, cover):
        self.name = name
        self.outline = outline
        self.uncovered = subtract(outline, cover)
        self.uncovered_area = sum((x1 - x0) * (y1 - y0) for x0, y0, x1, y1 in self.uncovered)
        self.columns = (outline[2] - outline[0] + self.CELL - 1) // self.CELL
        self.rows = (outline[3] - outline[1] + self.CELL - 1) // self.CELL
        self.cells = defaultdict(list)
        for number, (x0, y0, x1, y1) in enumerate(self.uncovered):
            for column in range(self.column(x0), self.column(x1 - 1) + 1):
                for row in range(self.row(y0), self.row(y1 - 1) + 1):
                    self.cells[column, row].append(number)
        stride = self.columns + 1
        table = [0] * (stride * (self.rows + 1))
        for row in range(self.rows):
            running = 0
            for column in range(self.columns):
                running += 1 if (column, row) in self.cells else 0
                table[(row + 1) * stride + column + 1] = table[row * stride + column + 1] + running
        self.table = table
        self.stride = stride
        self.shapes = 0
        self.outside = 0
        self.open = []
        self.examples = []

    def column(self, x):
        return min(max((x - self.outline[0]) // self.CELL, 0), self.columns - 1)

    def row(self, y):
        return min(max((y - self.outline[1]) // self.CELL, 0), self.rows - 1)

    def first_uncovered(self, rect):
        x0, y0, x1, y1 = rect
        c0, c1, r0, r1 = self.column(x0), self.column(x1 - 1), self.row(y0), self.row(y1 - 1)
        table = self.table
        stride = self.stride
        if not (table[(r1 + 1) * stride + c1 + 1] - table[r0 * stride + c1 + 1]
                - table[(r1 + 1) * stride + c0] + table[r0 * stride + c0]):
            return None
        for row in range(r0, r1 + 1):
            for column in range(c0, c1 + 1):
                for number in self.cells.get((column, row), ()):
                    ux0, uy0, ux1, uy1 = self.uncovered[number]
                    ix0, iy0, ix1, iy1 = max(x0, ux0), max(y0, uy0), min(x1, ux1), min(y1, uy1)
                    if ix0 < ix1 and iy0 < iy1:
                        return (ix0, iy0, ix1, iy1)
        return None


class ShapeChecker:
    def __init__(self, layers, shift):
        self.layers = layers
        self.shift = shift

    def add(self, layer, rect, net, kind):
        check = self.layers.get(layer)
        if check is None:
            return
        x0, y0, x1, y1 = rect
        if x0 >= x1 or y0 >= y1:
            return
        if self.shift != (0, 0):
            x0, y0, x1, y1 = x0 - self.shift[0], y0 - self.shift[1], x1 - self.shift[0], y1 - self.shift[1]
        check.shapes += 1
        outline = check.outline
        if x0 < outline[0] or y0 < outline[1] or x1 > outline[2] or y1 > outline[3]:
            check.outside += 1
            if len(check.examples) < EXAMPLES_PER_LAYER:
                check.examples.append(f"{net} {kind} {um_rect((x0, y0, x1, y1))} reaches outside the outline")
            return
        gap = check.first_uncovered((x0, y0, x1, y1))
        if gap:
            check.open.append((net, kind, (x0, y0, x1, y1), gap))


def own_net_metal(check, macro, design, spacing):
    """Open shapes whose whole open part lies within one spacing of a pin on the same net, by pin"""
    rings = defaultdict(list)
    for name, pin in macro["pins"].items():
        net = design.pins.get(name, {}).get("net")
        for port in pin["ports"]:
            for layer, (x0, y0, x1, y1) in port:
                if layer == check.name:
                    rings[net].append((name, (x0 - spacing, y0 - spacing, x1 + spacing, y1 + spacing)))
    obstructions = macro["obstructions"].get(check.name, ())
    found = {}
    for net, kind, rect, _ in check.open:
        near = [(name, ring) for name, ring in rings.get(net, ()) if overlaps(ring, rect)]
        if not near:
            continue
        cover = [ring for _, ring in near] + [box for box in obstructions if overlaps(box, rect)]
        outline = check.outline
        cut = (max(rect[0], outline[0]), max(rect[1], outline[1]), min(rect[2], outline[2]), min(rect[3], outline[3]))
        if not subtract(cut, cover):
            found[net, kind, rect] = near[0][0]
    return found


# Report lines

DBU = 1000


def um(value):
    return f"{value / DBU:.3f}"


def um_rect(rect):
    return "(" + " ".join(um(value) for value in rect) + ")"


def compare_shapes(lef_shapes, def_shapes, tolerance):
    """Pairs of shapes that differ, after matching each DEF shape to a LEF shape within the tolerance"""
    remaining = list(lef_shapes)
    unmatched = []
    for layer, rect in def_shapes:
        for position, (lef_layer, lef_rect) in enumerate(remaining):
            if lef_layer == layer and all(abs(a - b) <= tolerance for a, b in zip(rect, lef_rect)):
                del remaining[position]
                break
        else:
            unmatched.append((layer, rect))
    return unmatched, remaining


def shape_text(shapes):
    return ", ".join(f"{layer} {um_rect(rect)}" for layer, rect in shapes) or "none"


def check_outline(macro, design, lef_units, problems):
    die = design.die
    width, height = die[2] - die[0], die[3] - die[1]
    if lef_units is not None and lef_units != design.dbu:
        problems.append(f"outline: the abstract has {lef_units} database units per um, the DEF {design.dbu}")
    if macro["size"] != (width, height):
        size = "none" if macro["size"] is None else f"{um(macro['size'][0])} BY {um(macro['size'][1])}"
        problems.append(f"outline: SIZE {size}, DIEAREA {um(width)} BY {um(height)}")
    origin = macro["origin"] or (0, 0)
    if origin != (0, 0):
        problems.append(f"outline: ORIGIN {um(origin[0])} {um(origin[1])}, expected 0 0 since coordinates count "
                        f"from the die's lower-left corner")
    if macro["class"] != "BLOCK":
        problems.append(f"outline: CLASS {macro['class']}, expected BLOCK")
    if macro["foreign"] not in (None, design.name):
        problems.append(f"outline: FOREIGN {macro['foreign']}, the DEF's design is {design.name}")
    origin_text = "absent, taken as 0 0" if macro["origin"] is None else f"{um(origin[0])} {um(origin[1])}"
    return (f"outline: SIZE {um(width)} BY {um(height)} um against DIEAREA {um_rect(die)}, ORIGIN {origin_text}, "
            f"{design.dbu} units per um")


def translated(shapes, shift):
    return [(layer, (x0 - shift[0], y0 - shift[1], x1 - shift[0], y1 - shift[1])) for layer, (x0, y0, x1, y1) in shapes]


def check_signal_pins(macro, design, shift, problems):
    lef_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    def_pins = {name: pin for name, pin in design.pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(def_pins) - set(lef_pins)):
        problems.append(f"signal_pins: {name} is in the DEF but not in the abstract")
    for name in sorted(set(lef_pins) - set(def_pins)):
        problems.append(f"signal_pins: {name} is in the abstract but not in the DEF")
    shapes = 0
    for name in sorted(set(lef_pins) & set(def_pins)):
        lef_pin, def_pin = lef_pins[name], def_pins[name]
        if lef_pin["direction"] != def_pin["direction"]:
            problems.append(f"signal_pins: {name} direction {lef_pin['direction']} in the abstract, "
                            f"{def_pin['direction']} in the DEF")
        if lef_pin["use"] != def_pin["use"]:
            problems.append(f"signal_pins: {name} use {lef_pin['use']} in the abstract, {def_pin['use']} in the DEF")
        lef_shapes = [shape for port in lef_pin["ports"] for shape in port]
        def_shapes = translated(def_pin["shapes"], shift)
        if not def_shapes:
            problems.append(f"signal_pins: {name} has no shape in the DEF")
        missing, extra = compare_shapes(lef_shapes, def_shapes, PIN_TOLERANCE)
        if missing or extra:
            problems.append(f"signal_pins: {name} is {shape_text(lef_shapes)} in the abstract, "
                            f"{shape_text(def_shapes)} in the DEF")
        shapes += len(def_shapes)
    layers = sorted({layer for pin in def_pins.values() for layer, _ in pin["shapes"]})
    return (f"signal_pins: {len(def_pins)} in the DEF, {len(lef_pins)} in the abstract, {shapes} shapes on "
            f"{' '.join(layers)} compared by name, direction, use, layer and rectangle within {PIN_TOLERANCE} unit")


def strap_problems(net, layer, rects, dbu):
    """The DEF's straps of one supply and layer against the Power table of the integration notes"""
    first, last, count = DOCUMENTED_STRAPS[net, layer]
    width = round(STRAP_WIDTH_UM * dbu)
    pitch = round(STRAP_PITCH_UM * dbu)
    expected = [round(first * dbu) + step * pitch for step in range(count)]
    problems = []
    if expected[-1] != round(last * dbu):
        problems.append(f"straps: the documented {net} {layer} centres do not step from {first} to {last} um")
    vertical = STRAP_DIRECTION[layer] == "vertical"
    centres = []
    for x0, y0, x1, y1 in sorted(rects):
        across = (x0, x1) if vertical else (y0, y1)
        along = (y0, y1) if vertical else (x0, x1)
        if across[1] - across[0] != width:
            problems.append(f"straps: {net} {layer} strap {um_rect((x0, y0, x1, y1))} is "
                            f"{um(across[1] - across[0])} um wide, documented {STRAP_WIDTH_UM} um")
        if (across[0] + across[1]) % 2:
            problems.append(f"straps: {net} {layer} strap {um_rect((x0, y0, x1, y1))} has no centre on the grid")
        centres.append((across[0] + across[1]) // 2)
        if layer == "M9" and along != tuple(round(value * dbu) for value in M9_STRAP_SPAN_UM):
            problems.append(f"straps: {net} M9 strap {um_rect((x0, y0, x1, y1))} runs from {um(along[0])} to "
                            f"{um(along[1])} um, documented {M9_STRAP_SPAN_UM[0]} to {M9_STRAP_SPAN_UM[1]} um")
    centres.sort()
    if centres != expected:
        missing = sorted(set(expected) - set(centres))
        extra = sorted(set(centres) - set(expected))
        problems.append(f"straps: {net} {layer} has {len(centres)} straps in the DEF, documented {count}"
                        + (f", missing at {' '.join(um(value) for value in missing[:5])}" if missing else "")
                        + (f", not documented at {' '.join(um(value) for value in extra[:5])}" if extra else ""))
    return problems


def check_supplies(macro, design, shift, problems):
    for side, pins in (("abstract", macro["pins"]), ("DEF", design.pins)):
        for name, pin in sorted(pins.items()):
            if pin["use"] in ("POWER", "GROUND") and name not in SUPPLIES:
                problems.append(f"supply_pins: {name} is a {pin['use'].lower()} pin of the {side}, which has only "
                                f"{' and '.join(SUPPLIES)}")
    lines = []
    for net, use in SUPPLIES.items():
        strap_rects = {layer: sorted(design.straps[net, layer]) for layer in STRAP_DIRECTION}
        for layer, rects in strap_rects.items():
            problems.extend(strap_problems(net, layer, rects, design.dbu))
        def_pin = design.pins.get(net)
        if def_pin is None:
            problems.append(f"supply_pins: {net} is not a pin of the DEF")
        else:
            if def_pin["use"] != use:
                problems.append(f"supply_pins: {net} has USE {def_pin['use']} in the DEF, expected {use}")
            pin_rects = sorted(rect for layer, rect in def_pin["shapes"] if layer == "M9")
            others = [shape for shape in def_pin["shapes"] if shape[0] != "M9"]
            if pin_rects != strap_rects["M9"] or others:
                problems.append(f"supply_pins: the DEF's {net} pin has {len(pin_rects)} M9 shapes and {len(others)} "
                                f"others, which differ from its {len(strap_rects['M9'])} M9 straps")
        lef_pin = macro["pins"].get(net)
        if lef_pin is None:
            problems.append(f"supply_pins: {net} is not a pin of the abstract")
            continue
        if lef_pin["use"] != use:
            problems.append(f"supply_pins: {net} has USE {lef_pin['use']} in the abstract, expected {use}")
        if def_pin is not None and lef_pin["direction"] != def_pin["direction"]:
            problems.append(f"supply_pins: {net} direction {lef_pin['direction']} in the abstract, "
                            f"{def_pin['direction']} in the DEF")
        port_layers = [sorted({layer for layer, _ in port}) for port in lef_pin["ports"]]
        if sorted(port_layers) != [["M8"], ["M9"]]:
            problems.append(f"supply_pins: {net} has ports on {port_layers} in the abstract, expected one on M9 "
                            f"and one on M8")
        counts = []
        for layer in ("M9", "M8"):
            lef_rects = sorted(rect for port in lef_pin["ports"] for shape_layer, rect in port if shape_layer == layer)
            def_rects = sorted(rect for _, rect in translated([(layer, rect) for rect in strap_rects[layer]], shift))
            if lef_rects != def_rects:
                missing = [rect for rect in def_rects if rect not in lef_rects]
                extra = [rect for rect in lef_rects if rect not in def_rects]
                problems.append(f"supply_pins: {net} {layer} port has {len(lef_rects)} rectangles, the DEF "
                                f"{len(def_rects)} straps; {len(missing)} straps missing such as "
                                f"{shape_text([(layer, rect) for rect in missing[:2]])}, {len(extra)} others such as "
                                f"{shape_text([(layer, rect) for rect in extra[:2]])}")
            counts.append(f"{len(def_rects)} {layer}")
        lines.append(f"{net} {' and '.join(counts)}")
    return ("supply_pins: " + ", ".join(lines) + " straps of the DEF's special nets, against the DEF pins, the "
            "abstract's ports and the documented centres, width and pitch")


def check_pin_cover(macro, problems):
    """Obstructions overlapping a pin shape of the abstract on the same layer"""
    pin_shapes = [(name, layer, rect) for name, pin in macro["pins"].items() for port in pin["ports"]
                  for layer, rect in port]
    count = 0
    for name, layer, rect in pin_shapes:
        for obstruction in macro["obstructions"].get(layer, ()):
            if overlaps(rect, obstruction):
                count += 1
                problems.append(f"obstruction_pins: {layer} obstruction {um_rect(obstruction)} covers pin {name} "
                                f"{um_rect(rect)}")
    return f"obstruction_pins: {len(pin_shapes)} pin shapes free of the obstructions of their layer"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="abstract of the block")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    global DBU
    started = time.time()
    problems = []
    lines = [f"Abstract {options.lef} against {options.def_file}", ""]
    try:
        design = Design(options.def_file)
        design.read_header()
        DBU = design.dbu
        tech_layers, tech_vias = read_tech(options.tech_lef, design.dbu)
        lef, off_grid = read_abstract(options.lef, design.dbu)
        if len(lef["macros"]) != 1:
            raise FormatError(f"{options.lef} holds {len(lef['macros'])} macros, expected one")
        macro_name, macro = next(iter(lef["macros"].items()))
        if macro_name != design.name:
            problems.append(f"outline: the abstract is of {macro_name}, the DEF of {design.name}")
        if off_grid:
            problems.append(f"outline: {len(off_grid)} coordinates of the abstract lie off the "
                            f"{1 / design.dbu:g} um grid, such as {off_grid[0]}")
        if macro["size"] is None:
            raise FormatError(f"{options.lef}: no SIZE")

        # Abstract coordinates count from the die's lower-left corner
        shift = (design.die[0], design.die[1])
        outline = (0, 0) + macro["size"]
        checks = {}
        for layer in METAL_LAYERS:
            cover = list(macro["obstructions"].get(layer, ()))
            cover += [rect for pin in macro["pins"].values() for port in pin["ports"]
                      for shape_layer, rect in port if shape_layer == layer]
            checks[layer] = LayerCheck(layer, outline, cover)

        design.use(tech_layers, tech_vias, ShapeChecker(checks, shift))
        design.read()
    except (OSError, FormatError, ValueError, IndexError, KeyError, TypeError) as error:
        text = error.strerror + f": {error.filename}" if isinstance(error, OSError) else f"{type(error).__name__} {error}"
        problems.append(f"input: cannot read the inputs: {text}")
        return finish(options.report, lines, problems, "no comparison made")

    lines.append(f"DEF: {design.name}, {design.counts['COMPONENTS']} components, {design.counts['PINS']} pins, "
                 f"{design.counts['SPECIALNETS']} special nets, {design.counts['NETS']} nets")
    lines.append(f"LEF: macro {macro_name}, {len(macro['pins'])} pins, "
                 f"{sum(len(rects) for rects in macro['obstructions'].values())} obstruction rectangles")
    lines.append("The obstruction lines take every shape of the DEF on M1 to M9: pins, special wires and vias, and")
    lines.append("regular wires, patches and vias. Regular wires extend half their width past each end point, special")
    lines.append("wires end at their end points, and via metal comes from the DEF's VIAS section and the tech LEF.")
    lines.append("Shapes inside the standard cells and SRAMs (their pins and internal metal) are not in the DEF and")
    lines.append("are not checked.")
    lines.append("")
    lines.append(check_outline(macro, design, lef["units"], problems))
    lines.append(check_signal_pins(macro, design, shift, problems))
    lines.append(check_supplies(macro, design, shift, problems))
    lines.append(check_pin_cover(macro, problems))
    shapes = 0
    for layer in METAL_LAYERS:
        check = checks[layer]
        shapes += check.shapes
        own = own_net_metal(check, macro, design, tech_layers[layer]["spacing"])
        lines.append(f"obstruction {layer}: {check.shapes} shapes of the DEF, {len(check.open)} not covered by the "
                     f"obstructions and pins, {check.outside} outside the outline; "
                     f"{len(macro['obstructions'].get(layer, ()))} obstructions leave {check.uncovered_area / DBU ** 2:.3f} "
                     f"um2 open in {len(check.uncovered)} rectangles")
        if check.shapes == 0:
            problems.append(f"obstruction {layer}: no shape of the DEF on this layer was read")
        if check.open or check.outside:
            problems.append(f"obstruction {layer}: {len(check.open)} shapes not covered, {len(check.open) - len(own)} "
                            f"of them away from the pins and {len(own)} metal of a pin's own net open only within "
                            f"one spacing of that pin; {check.outside} outside the outline")
            problems.extend(f"obstruction {layer}: {example}" for example in check.examples)
            for net, kind, rect, gap in check.open[:EXAMPLES_PER_LAYER - len(check.examples)]:
                pin = own.get((net, kind, rect))
                problems.append(f"obstruction {layer}: {net} {kind} {um_rect(rect)} is open at {um_rect(gap)}"
                                + (f", beside pin {pin}" if pin else ""))
    summary = (f"{len(design.pins)} pins, {shapes} shapes on M1 to M9 in {time.time() - started:.0f} s, "
               f"{len(problems)} problems")
    return finish(options.report, lines, problems, summary)


def finish(path, lines, problems, summary):
    state = "FAIL" if problems else "PASS"
    text = "\n".join(lines + [f"problem: {problem}" for problem in problems] + [f"{state} abstract: {summary}"]) + "\n"
    with open(path, "w") as file:
        file.write(text)
    for line in lines[2:]:
        if line:
            print(line if len(line) < 200 else line[:197] + "...")
    for problem in problems[:20]:
        print(f"problem: {problem}")
    if len(problems) > 20:
        print(f"... {len(problems) - 20} more in {path}")
    print(f"{state} abstract: {summary}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
