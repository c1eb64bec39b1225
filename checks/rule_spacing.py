#!/usr/bin/env python3
# ----------------------------------------------------------------
# rule_spacing.py  Spacing of nets under non-default rules
# ----------------------------------------------------------------
"""Measure, for every net of the routed DEF that names a non-default rule,
the least edge-to-edge distance from its own wires and vias to the shapes
of every other net on the same layer, and compare it with the rule's
SPACING for that layer.

The distance is the Euclidean distance between two rectangles, so a
corner-to-corner gap counts along the diagonal. Parallel run length and
end-of-line rules are not applied. The taper at pins (segments marked
TAPER) is left out of the net that owns it but counts as a neighbour of
every other net. Cell pins and obstructions are not read.
"""

import argparse
import math
import re
import sys
import time

import numpy


class CheckError(Exception):
    pass


# Shape kinds
WIRE_X, WIRE_Y, WIRE_DOT, VIA, RECT, SPECIAL = range(6)
KIND_NAMES = {WIRE_X: "wire", WIRE_Y: "wire", WIRE_DOT: "wire", VIA: "via", RECT: "patch", SPECIAL: "special"}
# Fields of one stored shape
X1, Y1, X2, Y2, NET, KIND, TAPER, LINE = range(8)
FIELDS = 8


# ----------------------------------------------------------------
# Technology LEF
# ----------------------------------------------------------------
def read_lef(path, def_units):
    layers = {}
    vias = {}
    order = []
    layer = None
    via = None
    via_layer = None
    lef_units = None
    try:
        handle = open(path)
    except OSError as error:
        raise CheckError(f"cannot read the technology LEF {path}: {error}")
    with handle:
        for text in handle:
            words = text.split("#", 1)[0].split()
            if not words:
                continue
            key = words[0].upper()
            if key == "DATABASE" and len(words) >= 3:
                lef_units = int(words[2])
            elif key == "LAYER" and via is None and layer is None and len(words) == 2:
                layer = {"name": words[1], "type": None, "width": None, "spacing": None}
            elif layer is not None:
                if key == "END" and len(words) == 2 and words[1] == layer["name"]:
                    if layer["type"] == "ROUTING":
                        if layer["width"] is None or layer["spacing"] is None:
                            raise CheckError(f"routing layer {layer['name']} of {path} has no WIDTH or SPACING")
                        layers[layer["name"]] = layer
                        order.append(layer["name"])
                    layer = None
                elif key == "TYPE":
                    layer["type"] = words[1].upper()
                elif key == "WIDTH" and layer["width"] is None and len(words) == 3:
                    layer["width"] = float(words[1])
                elif key == "SPACING" and layer["spacing"] is None and len(words) == 3:
                    layer["spacing"] = float(words[1])
                elif key == "WIDTH" and layer["spacing"] is None and len(words) >= 3 and words[1] in ("0", "0.0", "0.00"):
                    # First row of the SPACINGTABLE, the least spacing at any width
                    layer["spacing"] = float(words[2])
            elif key == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
                via_layer = None
            elif via is not None:
                if key == "END" and len(words) == 2 and words[1] == via:
                    via = None
                elif key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT":
                    vias[via].append((via_layer, *[float(value) for value in words[1:5]]))
                elif key == "POLYGON":
                    raise CheckError(f"via {via} of {path} has a polygon, which this check does not read")
    if lef_units is None:
        raise CheckError(f"{path} gives no DATABASE MICRONS")
    if not layers:
        raise CheckError(f"{path} defines no routing layer")
    scale = def_units
    for entry in layers.values():
        entry["width"] = round(entry["width"] * scale)
        entry["spacing"] = round(entry["spacing"] * scale)
    lef_vias = {}
    for name, shapes in vias.items():
        lef_vias[name] = [(name_layer, round(x1 * scale), round(y1 * scale), round(x2 * scale), round(y2 * scale))
                          for name_layer, x1, y1, x2, y2 in shapes if name_layer in layers]
    return layers, order, lef_vias


# ----------------------------------------------------------------
# DEF
# ----------------------------------------------------------------
NUMBER = r"(-?\d+)"
ROUTE_HEAD = re.compile(r"\s*(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+)( TAPER)? (\(.*)$")
WIRE_LINE = re.compile(rf"\( {NUMBER} {NUMBER} \) \( (\*|-?\d+) (\*|-?\d+) \)\s*(;?)\s*$")
VIA_LINE = re.compile(rf"\( {NUMBER} {NUMBER} \) ([^\s(;*]+)\s*(;?)\s*$")
RECT_LINE = re.compile(rf"\( {NUMBER} {NUMBER} \) RECT \( {NUMBER} {NUMBER} {NUMBER} {NUMBER} \)\s*(;?)\s*$")
SPECIAL_HEAD = re.compile(r"\s*(?:\+ (?:ROUTED|FIXED|COVER)|NEW) (\S+) (\d+)((?: \+ (?:SHAPE|STYLE) \S+)*) (\(.*)$")
PIN_GROUP = re.compile(r"\( (\S+) (\S+)(?: \+ SYNTHESIZED)? \)\s*")
NET_OPTION = re.compile(r"\+ (USE|NONDEFAULTRULE|SOURCE|WEIGHT) (\S+)\s*")


class Layout:
    def __init__(self, path, lef_path):
        self.path = path
        self.units = None
        self.rules = None
        self.def_vias = {}
        self.net_names = []
        self.net_rule = []
        self.special = []
        self.shapes = {}
        self.unparsed = []
        self.lines = 0
        self.sections = set()
        self.lef_path = lef_path
        self.layers = None
        self.vias = None

    def bad_line(self, number, section, text, why):
        self.unparsed.append((number, section, text.rstrip("\n")[:160], why))

    def add_shape(self, layer, x1, y1, x2, y2, net, kind, taper, line):
        store = self.shapes.get(layer)
        if store is None:
            if layer not in self.layers:
                return False
            store = self.shapes[layer] = []
        store.extend((x1, y1, x2, y2, net, kind, taper, line))
        return True

    def start_units(self, value):
        self.units = value
        self.layers, self.layer_order, self.vias = read_lef(self.lef_path, value)

    def via_shapes(self, name):
        shapes = self.def_vias.get(name)
        if shapes is None:
            shapes = self.vias.get(name)
        return shapes

    # VIAS section
    def read_def_via(self, number, words):
        if len(words) < 2 or words[0] != "-":
            self.bad_line(number, "VIAS", " ".join(words), "no via name")
            return
        name = words[1]
        values = {}
        rects = []
        index = 2
        counts = {"VIARULE": 1, "CUTSIZE": 2, "LAYERS": 3, "CUTSPACING": 2, "ENCLOSURE": 4, "ROWCOL": 2,
                  "ORIGIN": 2, "OFFSET": 4, "PATTERN": 1}
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                self.bad_line(number, "VIAS", " ".join(words), f"unexpected '{words[index]}'")
                return
            key = words[index + 1]
            if key in counts:
                values[key] = words[index + 2:index + 2 + counts[key]]
                index += 2 + counts[key]
            elif key == "RECT":
                part = words[index + 2:index + 11]
                if len(part) < 9 or part[1] != "(" or part[4] != ")" or part[5] != "(" or part[8] != ")":
                    self.bad_line(number, "VIAS", " ".join(words), "RECT not read")
                    return
                rects.append((part[0], int(part[2]), int(part[3]), int(part[6]), int(part[7])))
                index += 11
            else:
                self.bad_line(number, "VIAS", " ".join(words), f"'+ {key}' is not read")
                return
        shapes = [(layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
                  for layer, x1, y1, x2, y2 in rects if layer in self.layers]
        if "VIARULE" in values:
            if not all(key in values for key in ("CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE")):
                self.bad_line(number, "VIAS", " ".join(words), "generated via lacks CUTSIZE, LAYERS, CUTSPACING or ENCLOSURE")
                return
            cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
            space_x, space_y = (int(value) for value in values["CUTSPACING"])
            rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
            bottom_x, bottom_y, top_x, top_y = (int(value) for value in values["ENCLOSURE"])
            origin_x, origin_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
            offset = [int(value) for value in values.get("OFFSET", ["0", "0", "0", "0"])]
            half_x = (columns * cut_x + (columns - 1) * space_x) / 2
            half_y = (rows * cut_y + (rows - 1) * space_y) / 2
            bottom, _, top = values["LAYERS"]
            for layer, enclose_x, enclose_y, shift_x, shift_y in ((bottom, bottom_x, bottom_y, offset[0], offset[1]),
                                                                   (top, top_x, top_y, offset[2], offset[3])):
                if layer in self.layers:
                    centre_x = origin_x + shift_x
                    centre_y = origin_y + shift_y
                    shapes.append((layer, centre_x - half_x - enclose_x, centre_y - half_y - enclose_y,
                                   centre_x + half_x + enclose_x, centre_y + half_y + enclose_y))
        self.def_vias[name] = shapes

    # NONDEFAULTRULES section
    def read_rule(self, number, words):
        if len(words) < 2 or words[0] != "-":
            self.bad_line(number, "NONDEFAULTRULES", " ".join(words), "no rule name")
            return
        name = words[1]
        rule = {}
        index = 2
        while index < len(words):
            if words[index] != "+" or index + 1 >= len(words):
                self.bad_line(number, "NONDEFAULTRULES", " ".join(words), f"unexpected '{words[index]}'")
                return
            key = words[index + 1]
            index += 2
            if key == "LAYER":
                layer = words[index]
                entry = {"width": None, "spacing": None, "extension": None}
                index += 1
                while index < len(words) and words[index] != "+":
                    field = words[index]
                    if field in ("WIDTH", "SPACING", "WIREEXT", "DIAGWIDTH") and index + 1 < len(words):
                        value = int(words[index + 1])
                        if field == "WIDTH":
                            entry["width"] = value
                        elif field == "SPACING":
                            entry["spacing"] = value
                        elif field == "WIREEXT":
                            entry["extension"] = value
                        index += 2
                    else:
                        self.bad_line(number, "NONDEFAULTRULES", " ".join(words), f"'{field}' of layer {layer} is not read")
                        return
                if entry["width"] is None:
                    self.bad_line(number, "NONDEFAULTRULES", " ".join(words), f"layer {layer} has no WIDTH")
                    return
                rule[layer] = entry
            elif key == "HARDSPACING":
                pass
            elif key in ("VIA", "USEVIA", "USEVIARULE"):
                index += 1
            elif key == "MINCUTS":
                index += 2
            else:
                self.bad_line(number, "NONDEFAULTRULES", " ".join(words), f"'+ {key}' is not read")
                return
        self.rules[name] = rule

    # Route points of one line
    def general_points(self, body):
        """Points, then at most one via or patch, of a route line that the
        fast patterns did not take. Returns (points, via, rect, ends) or
        raises ValueError."""
        words = body.replace("(", " ( ").replace(")", " ) ").split()
        ends = False
        if words and words[-1] == ";":
            ends = True
            words.pop()
        points = []
        via = None
        rect = None
        index = 0
        while index < len(words):
            if via is not None or rect is not None:
                raise ValueError("shapes after a via or a patch")
            if words[index] == "(":
                if ")" not in words[index:]:
                    raise ValueError("a point has no ')'")
                close = words.index(")", index)
                inside = words[index + 1:close]
                if len(inside) not in (2, 3):
                    raise ValueError("a point has not two or three values")
                last = points[-1] if points else None
                x = last[0] if inside[0] == "*" and last else int(inside[0])
                y = last[1] if inside[1] == "*" and last else int(inside[1])
                extension = int(inside[2]) if len(inside) == 3 else None
                points.append((x, y, extension))
                index = close + 1
            elif words[index] == "RECT":
                if words[index + 1] != "(" or words[index + 6] != ")":
                    raise ValueError("RECT not read")
                rect = tuple(int(value) for value in words[index + 2:index + 6])
                index += 7
            elif not points:
                raise ValueError("no first point")
            else:
                via = words[index]
                index += 1
                if index < len(words) and words[index] in ("N", "R0"):
                    index += 1
        if not points:
            raise ValueError("no point")
        return points, via, rect, ends

    def add_path(self, layer, points, half, default_extension, net, taper, line, kind_of_wire):
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            start = default_extension if e1 is None else e1
            end = default_extension if e2 is None else e2
            if y1 == y2 and x1 != x2:
                if x1 > x2:
                    x1, x2, start, end = x2, x1, end, start
                self.add_shape(layer, x1 - start, y1 - half, x2 + end, y1 + half, net, kind_of_wire or WIRE_X, taper, line)
            elif x1 == x2 and y1 != y2:
                if y1 > y2:
                    y1, y2, start, end = y2, y1, end, start
                self.add_shape(layer, x1 - half, y1 - start, x1 + half, y2 + end, net, kind_of_wire or WIRE_Y, taper, line)
            elif x1 == x2 and y1 == y2:
                reach = max(start, end)
                self.add_shape(layer, x1 - reach, y1 - half, x1 + reach, y1 + half, net, kind_of_wire or WIRE_DOT, taper, line)
            else:
                raise ValueError("diagonal segment")

    def add_via(self, name, x, y, net, taper, line):
        shapes = self.via_shapes(name)
        if shapes is None:
            raise KeyError(name)
        for layer, x1, y1, x2, y2 in shapes:
            self.add_shape(layer, x + x1, y + y1, x + x2, y + y2, net, VIA, taper, line)

    # SPECIALNETS section
    def read_special_line(self, number, text, state):
        stripped = text.strip()
        if stripped.startswith("- "):
            if state["open"]:
                self.bad_line(number, "SPECIALNETS", text, "previous special net has no ';'")
            name = stripped.split()[1]
            state["net"] = len(self.net_names)
            state["open"] = not stripped.endswith(";")
            self.net_names.append(name)
            self.net_rule.append(None)
            self.special.append(True)
            return
        if stripped == ";":
            state["open"] = False
            return
        match = SPECIAL_HEAD.match(text)
        if match and state["open"]:
            layer, width, _, body = match.groups()
            width = int(width)
            if layer not in self.layers:
                self.bad_line(number, "SPECIALNETS", text, f"layer {layer} is not a routing layer of the technology LEF")
                return
            try:
                points, via, rect, ends = self.general_points(body)
                if rect is not None:
                    raise ValueError("patch in a special wire")
                # Special wires stop at their end points, with no extension,
                # as rails end exactly at the rows.
                self.add_path(layer, points, width / 2, 0, state["net"], 0, number, SPECIAL)
                if via is not None:
                    self.add_via(via, points[-1][0], points[-1][1], state["net"], 0, number)
            except KeyError as error:
                self.bad_line(number, "SPECIALNETS", text, f"via {error} is not defined")
                return
            except (ValueError, IndexError) as error:
                self.bad_line(number, "SPECIALNETS", text, str(error))
                return
            if ends:
                state["open"] = False
            return
        if state["open"] and re.fullmatch(r"(\( \S+ \S+ \) ?)+(\+ USE \S+)?( ;)?|\+ USE \S+( ;)?", stripped):
            if stripped.endswith(";"):
                state["open"] = False
            return
        self.bad_line(number, "SPECIALNETS", text, "line not read")

    # NETS section
    def read_net_header(self, number, text, state):
        stripped = text.strip()
        ends = stripped.endswith(" ;") or stripped == ";"
        if ends:
            stripped = stripped[:-1].rstrip()
        if stripped.startswith("- "):
            if state["open"]:
                self.bad_line(number, "NETS", text, "previous net has no ';'")
            parts = stripped.split(None, 2)
            state["net"] = len(self.net_names)
            state["open"] = True
            state["routed"] = False
            self.net_names.append(parts[1])
            self.net_rule.append(None)
            self.special.append(False)
            rest = parts[2] if len(parts) > 2 else ""
        else:
            rest = stripped
        position = 0
        while position < len(rest):
            match = PIN_GROUP.match(rest, position) or NET_OPTION.match(rest, position)
            if match is None:
                self.bad_line(number, "NETS", text, f"'{rest[position:position + 40]}' not read")
                break
            if match.re is NET_OPTION and match.group(1) == "NONDEFAULTRULE":
                self.net_rule[state["net"]] = (match.group(2), number)
            position = match.end()
        if ends:
            state["open"] = False

    def read_route_line(self, number, text, state):
        match = ROUTE_HEAD.match(text)
        if match is None:
            self.bad_line(number, "NETS", text, "route line not read")
            return
        layer, taper, body = match.groups()
        taper = 1 if taper else 0
        net = state["net"]
        if layer not in self.layers:
            self.bad_line(number, "NETS", text, f"layer {layer} is not a routing layer of the technology LEF")
            return
        width = self.layers[layer]["width"]
        extension = None
        rule = self.net_rule[net]
        if rule is not None and not taper and self.rules is not None and rule[0] in self.rules:
            entry = self.rules[rule[0]].get(layer)
            if entry is not None:
                width = entry["width"]
                extension = entry["extension"]
        half = width / 2
        if extension is None:
            extension = half
        wire = WIRE_LINE.match(body)
        if wire:
            x1, y1 = int(wire.group(1)), int(wire.group(2))
            x2 = x1 if wire.group(3) == "*" else int(wire.group(3))
            y2 = y1 if wire.group(4) == "*" else int(wire.group(4))
            try:
                self.add_path(layer, ((x1, y1, None), (x2, y2, None)), half, extension, net, taper, number, None)
            except ValueError as error:
                self.bad_line(number, "NETS", text, str(error))
            ends = wire.group(5)
        else:
            via = VIA_LINE.match(body)
            rect = None if via else RECT_LINE.match(body)
            if via and via.group(3) != "RECT":
                try:
                    self.add_via(via.group(3), int(via.group(1)), int(via.group(2)), net, taper, number)
                except KeyError:
                    self.bad_line(number, "NETS", text, f"via {via.group(3)} is not defined")
                ends = via.group(4)
            elif rect:
                x, y, dx1, dy1, dx2, dy2 = (int(value) for value in rect.groups()[:6])
                self.add_shape(layer, x + min(dx1, dx2), y + min(dy1, dy2), x + max(dx1, dx2), y + max(dy1, dy2),
                               net, RECT, taper, number)
                ends = rect.group(7)
            else:
                ends = False
                try:
                    points, via_name, patch, ends = self.general_points(body)
                    self.add_path(layer, points, half, extension, net, taper, number, None)
                    if via_name is not None:
                        self.add_via(via_name, points[-1][0], points[-1][1], net, taper, number)
                    if patch is not None:
                        x, y = points[-1][0], points[-1][1]
                        self.add_shape(layer, x + min(patch[0], patch[2]), y + min(patch[1], patch[3]),
                                       x + max(patch[0], patch[2]), y + max(patch[1], patch[3]), net, RECT, taper, number)
                except KeyError as error:
                    self.bad_line(number, "NETS", text, f"via {error} is not defined")
                except (ValueError, IndexError) as error:
                    self.bad_line(number, "NETS", text, str(error))
        state["routed"] = True
        if ends:
            state["open"] = False

    def read_net_line(self, number, text, state):
        stripped = text.lstrip()
        if stripped.startswith("NEW ") or stripped.startswith("+ ROUTED ") or stripped.startswith("+ FIXED ") \
                or stripped.startswith("+ COVER "):
            if not state["open"]:
                self.bad_line(number, "NETS", text, "route line outside a net")
                return
            self.read_route_line(number, text, state)
        elif stripped.startswith("- ") or ((stripped.startswith("( ") or stripped.startswith("+ ") or stripped.startswith(";"))
                                           and state["open"] and not state["routed"]):
            self.read_net_header(number, text, state)
        elif stripped.strip() == ";" and state["open"]:
            state["open"] = False
        else:
            self.bad_line(number, "NETS", text, "line not read")

    # Whole file
    def read(self):
        section = None
        statement = []
        statement_line = 0
        special_state = {"open": False, "net": None}
        net_state = {"open": False, "net": None, "routed": False}
        ends = {"VIAS": "END VIAS", "NONDEFAULTRULES": "END NONDEFAULTRULES", "SPECIALNETS": "END SPECIALNETS",
                "NETS": "END NETS"}
        try:
            handle = open(self.path)
        except OSError as error:
            raise CheckError(f"cannot read {self.path}: {error}")
        number = 0
        with handle:
            for number, text in enumerate(handle, 1):
                if section is None:
                    if text.startswith("UNITS DISTANCE MICRONS"):
                        self.start_units(int(text.split()[3]))
                        continue
                    head = text.split(None, 1)[0] if text.strip() else ""
                    if head in ends:
                        if self.units is None:
                            raise CheckError(f"{self.path} has no UNITS DISTANCE MICRONS ahead of its {head} section")
                        section = head
                        self.sections.add(head)
                        if head == "NONDEFAULTRULES":
                            self.rules = {}
                    continue
                if text.startswith(ends[section]):
                    if section == "NETS" and net_state["open"]:
                        self.bad_line(number, "NETS", text, "last net has no ';'")
                    if section == "SPECIALNETS" and special_state["open"]:
                        self.bad_line(number, "SPECIALNETS", text, "last special net has no ';'")
                    if statement:
                        self.bad_line(statement_line, section, " ".join(statement), "statement has no ';'")
                        statement = []
                    section = None
                    continue
                if section == "NETS":
                    self.read_net_line(number, text, net_state)
                elif section == "SPECIALNETS":
                    self.read_special_line(number, text, special_state)
                else:
                    words = text.split()
                    if not words:
                        continue
                    if not statement:
                        statement_line = number
                    statement.extend(words)
                    if statement[-1] == ";":
                        if section == "VIAS":
                            self.read_def_via(statement_line, statement[:-1])
                        else:
                            self.read_rule(statement_line, statement[:-1])
                        statement = []
            self.lines = number
        if section is not None:
            raise CheckError(f"{self.path} ends inside its {section} section")
        for needed in ("NETS", "SPECIALNETS"):
            if needed not in self.sections:
                raise CheckError(f"{self.path} has no {needed} section")


# ----------------------------------------------------------------
# Measurement
# ----------------------------------------------------------------
def measure(layout, reach_extra):
    """Least distance per (net, layer) from the net's own non-taper shapes
    to the shapes of other nets. A grid of buckets as wide as the search
    reach finds the candidates of each net, and the exact distance is
    taken on those only."""
    rule_nets = [index for index, rule in enumerate(layout.net_rule)
                 if rule is not None and layout.rules is not None and rule[0] in layout.rules]
    is_rule_net = numpy.zeros(len(layout.net_names), dtype=bool)
    is_rule_net[rule_nets] = True
    results = {}
    own_counts = {index: 0 for index in rule_nets}
    taper_counts = {index: 0 for index in rule_nets}
    arrays = {}
    for layer, flat in layout.shapes.items():
        arrays[layer] = numpy.array(flat, dtype=numpy.int64).reshape(-1, FIELDS).astype(numpy.float64)
    for layer, shapes in arrays.items():
        nets = shapes[:, NET].astype(numpy.int64)
        for net in nets[is_rule_net[nets] & (shapes[:, TAPER] != 0)]:
            taper_counts[int(net)] += 1
        own_mask = is_rule_net[nets] & (shapes[:, TAPER] == 0)
        if not own_mask.any():
            continue
        spacings = [layout.rules[layout.net_rule[net][0]].get(layer, {}).get("spacing") for net in set(nets[own_mask])]
        spacings = [value for value in spacings if value is not None] or [layout.layers[layer]["spacing"]]
        reach = max(spacings) + reach_extra
        left, bottom = shapes[:, X1].min() - reach, shapes[:, Y1].min() - reach
        right, top = shapes[:, X2].max() + reach, shapes[:, Y2].max() + reach
        columns = int((right - left) // reach) + 3
        rows = int((top - bottom) // reach) + 3
        bucket_x1 = ((shapes[:, X1] - left) // reach).astype(numpy.int64)
        bucket_y1 = ((shapes[:, Y1] - bottom) // reach).astype(numpy.int64)
        bucket_x2 = ((shapes[:, X2] - left) // reach).astype(numpy.int64)
        bucket_y2 = ((shapes[:, Y2] - bottom) // reach).astype(numpy.int64)
        for net in sorted(set(nets[own_mask])):
            own_index = numpy.nonzero(own_mask & (nets == net))[0]
            own_counts[net] += len(own_index)
            marked = numpy.zeros((columns + 1, rows + 1), dtype=numpy.int32)
            for index in own_index:
                marked[bucket_x1[index]:bucket_x2[index] + 3, bucket_y1[index]:bucket_y2[index] + 3] = 1
            # Index i of the marked grid is bucket i - 1, so that a shape's
            # count of marked buckets is four look-ups of the summed table.
            table = marked.cumsum(axis=0).cumsum(axis=1)
            high_x, high_y = bucket_x2 + 1, bucket_y2 + 1
            count = (table[high_x, high_y] - table[bucket_x1, high_y] - table[high_x, bucket_y1]
                     + table[bucket_x1, bucket_y1])
            candidates = numpy.nonzero((count > 0) & (nets != net))[0]
            best = (math.inf, None, None)
            if len(candidates):
                near = shapes[candidates]
                for start in range(0, len(own_index), 256):
                    own = shapes[own_index[start:start + 256]]
                    gap_x = numpy.maximum(0.0, numpy.maximum(near[None, :, X1] - own[:, None, X2], own[:, None, X1] - near[None, :, X2]))
                    gap_y = numpy.maximum(0.0, numpy.maximum(near[None, :, Y1] - own[:, None, Y2], own[:, None, Y1] - near[None, :, Y2]))
                    distance = numpy.hypot(gap_x, gap_y)
                    flat = int(numpy.argmin(distance))
                    row, column = divmod(flat, distance.shape[1])
                    if distance[row, column] < best[0]:
                        best = (float(distance[row, column]), own_index[start + row], candidates[column])
            results[(net, layer)] = {"distance": best[0], "own": best[1], "near": best[2], "reach": reach}
    return results, (own_counts, taper_counts), arrays


def gap_location(own, near):
    def middle(low_a, high_a, low_b, high_b):
        low, high = max(low_a, low_b), min(high_a, high_b)
        return (low + high) / 2
    return middle(own[X1], own[X2], near[X1], near[X2]), middle(own[Y1], own[Y2], near[Y1], near[Y2])


# ----------------------------------------------------------------
# Bad case: one neighbour moved inside a rule
# ----------------------------------------------------------------
def move_neighbour(layout, arrays, results, out_path, expect_path, preferred):
    """Copy the DEF with one plain straight wire of another net moved
    towards a rule net's wire it runs beside, to midway between the LEF
    spacing and the rule's spacing, on the 5 nm grid. A net of the
    preferred rule is taken where one has such a neighbour."""
    grid = 5
    choice = None
    special = numpy.array(layout.special, dtype=bool)
    for (net, layer), result in results.items():
        shapes = arrays[layer]
        rule_spacing = layout.rules[layout.net_rule[net][0]].get(layer, {}).get("spacing")
        lef_spacing = layout.layers[layer]["spacing"]
        if rule_spacing is None or rule_spacing <= lef_spacing + 2 * grid:
            continue
        target = lef_spacing + (rule_spacing - lef_spacing) / 2
        target = math.ceil(target / grid) * grid
        nets = shapes[:, NET].astype(numpy.int64)
        own = shapes[(nets == net) & (shapes[:, TAPER] == 0) & numpy.isin(shapes[:, KIND], (WIRE_X, WIRE_Y))]
        movable = shapes[(nets != net) & numpy.isin(shapes[:, KIND], (WIRE_X, WIRE_Y)) & (shapes[:, TAPER] == 0)
                         & ~special[nets]]
        for wire in own:
            horizontal = wire[KIND] == WIRE_X
            if horizontal:
                overlap = numpy.minimum(wire[X2], movable[:, X2]) - numpy.maximum(wire[X1], movable[:, X1])
                below = wire[Y1] - movable[:, Y2]
                above = movable[:, Y1] - wire[Y2]
            else:
                overlap = numpy.minimum(wire[Y2], movable[:, Y2]) - numpy.maximum(wire[Y1], movable[:, Y1])
                below = wire[X1] - movable[:, X2]
                above = movable[:, X1] - wire[X2]
            same_way = movable[:, KIND] == wire[KIND]
            for side, gap in ((1, below), (-1, above)):
                fit = same_way & (overlap >= 1000) & (gap >= rule_spacing) & (gap <= rule_spacing + 1000)
                for index in numpy.nonzero(fit)[0]:
                    rank = (layout.net_rule[net][0] != preferred, float(gap[index]))
                    if choice is None or rank < choice["rank"]:
                        choice = {"rank": rank, "net": net, "layer": layer, "gap": float(gap[index]), "target": target,
                                  "shift": side * (float(gap[index]) - target), "horizontal": horizontal,
                                  "line": int(movable[index, LINE]), "neighbour": int(movable[index, NET]),
                                  "rule_spacing": rule_spacing, "lef_spacing": lef_spacing}
    if choice is None:
        raise CheckError("no plain wire runs within 1 um beyond a rule's spacing of a rule net, so no bad copy was made")
    if choice["horizontal"]:
        pattern = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+ \( -?\d+ )(-?\d+)( \) \( -?\d+ \* \).*)$", re.S)
    else:
        pattern = re.compile(r"^(\s*(?:\+ ROUTED|NEW) \S+ \( )(-?\d+)( -?\d+ \) \( \* -?\d+ \).*)$", re.S)
    moved = False
    with open(layout.path) as source, open(out_path, "w") as copy:
        for number, text in enumerate(source, 1):
            if number == choice["line"]:
                match = pattern.match(text)
                if match is None:
                    raise CheckError(f"line {number} of {layout.path} is not a plain wire: {text.strip()}")
                text = f"{match.group(1)}{int(match.group(2)) + int(choice['shift'])}{match.group(3)}"
                moved = True
            copy.write(text)
    if not moved:
        raise CheckError(f"line {choice['line']} was not found in {layout.path}")
    units = layout.units
    name = layout.net_names[choice["net"]]
    print(f"RULE_SPACING bad copy {out_path}: wire of net {layout.net_names[choice['neighbour']]} at line "
          f"{choice['line']} moved {abs(choice['shift']) / units:.3f} um towards net {name} on {choice['layer']}, "
          f"gap {choice['gap'] / units:.3f} um to {choice['target'] / units:.3f} um "
          f"(rule {choice['rule_spacing'] / units:.3f} um, LEF {choice['lef_spacing'] / units:.3f} um)")
    with open(expect_path, "w") as handle:
        handle.write(f"FAULT spacing: net {name} (rule {layout.net_rule[choice['net']][0]}) on {choice['layer']} is ")
    return 0


# ----------------------------------------------------------------
# Report
# ----------------------------------------------------------------
def report(layout, results, own_counts, args, times):
    units = layout.units
    faults = []
    lines = []
    rule_nets = [index for index, rule in enumerate(layout.net_rule) if rule is not None]

    for number, section, text, why in layout.unparsed[:20]:
        faults.append(f"FAULT parse: line {number} of {section} not read ({why}): {text.strip()}")
    if len(layout.unparsed) > 20:
        faults.append(f"FAULT parse: {len(layout.unparsed) - 20} more lines not read")
    if rule_nets and layout.rules is None:
        faults.append(f"FAULT rule: {len(rule_nets)} nets name a rule, and the DEF has no NONDEFAULTRULES section")
    for index in rule_nets:
        rule, line = layout.net_rule[index]
        if layout.rules is not None and rule not in layout.rules:
            faults.append(f"FAULT rule: net {layout.net_names[index]} names rule {rule} at line {line}, "
                          f"which NONDEFAULTRULES does not define")
    measured = [index for index in rule_nets if layout.rules is not None and layout.net_rule[index][0] in layout.rules]
    own_counts, taper_counts = own_counts
    # A net short enough to lie wholly in the taper at its pins has nothing
    # to measure; it is listed. A net with no wire at all is a fault.
    taper_only = []
    for index in measured:
        if own_counts.get(index, 0) == 0 and taper_counts.get(index, 0) == 0:
            faults.append(f"FAULT wire: net {layout.net_names[index]} (rule {layout.net_rule[index][0]}) "
                          f"has no wire outside the taper")
        elif own_counts.get(index, 0) == 0:
            taper_only.append(index)
    if not rule_nets and not args.none_expected:
        faults.append("FAULT rule: no net names a non-default rule")

    lines.append(f"RULE_SPACING {layout.path}: {len(measured)} nets under rules "
                 f"{', '.join(sorted(layout.rules or {}))}, Euclidean edge distance between rectangles")
    for index in taper_only:
        lines.append(f"Net {layout.net_names[index]} (rule {layout.net_rule[index][0]}) lies wholly in the taper "
                     f"at its pins, {taper_counts[index]} shapes, not measured")
    lines.append(f"{'Net':<40} {'Rule':<14} {'Layer':<10} {'Least um':>9} {'Required':>9} {'Margin':>8}  "
                 f"{'Result':<6} Nearest")
    by_rule_layer = {}
    least_margin = math.inf
    spacing_faults = 0
    for (net, layer), result in sorted(results.items(), key=lambda item: (layout.net_names[item[0][0]], item[0][1])):
        name = layout.net_names[net]
        rule = layout.net_rule[net][0]
        required = layout.rules[rule].get(layer, {}).get("spacing")
        if required is None:
            faults.append(f"FAULT rule: rule {rule} gives no SPACING on {layer}, where net {name} has wires")
            continue
        distance = result["distance"]
        if math.isinf(distance):
            shown = f">{result['reach'] / units:.3f}"
            margin = (result["reach"] - required) / units
            nearest = "none in reach"
        else:
            shown = f"{distance / units:.3f}"
            margin = (distance - required) / units
            near = layout.shapes[layer]
            near_index = result["near"] * FIELDS
            near_net = layout.net_names[near[near_index + NET]]
            kind = KIND_NAMES[near[near_index + KIND]]
            taper = " taper" if near[near_index + TAPER] else ""
            own_row = layout.shapes[layer][result["own"] * FIELDS:(result["own"] + 1) * FIELDS]
            near_row = near[near_index:near_index + FIELDS]
            x, y = gap_location(own_row, near_row)
            nearest = f"{near_net}{taper} {kind}, line {near_row[LINE]}, at ({x / units:.3f}, {y / units:.3f})"
        passed = math.isinf(distance) or distance >= required
        lines.append(f"{name:<40} {rule:<14} {layer:<10} {shown:>9} {required / units:>9.3f} {margin:>+8.3f}  "
                     f"{'pass' if passed else 'FAIL':<6} {nearest}")
        least_margin = min(least_margin, margin)
        entry = by_rule_layer.setdefault((rule, layer), [0, math.inf, required, math.inf])
        entry[0] += 1
        entry[1] = min(entry[1], distance)
        entry[3] = min(entry[3], margin)
        if not passed:
            spacing_faults += 1
            below = ", below the LEF spacing" if distance < layout.layers[layer]["spacing"] else ""
            faults.append(f"FAULT spacing: net {name} (rule {rule}) on {layer} is {distance / units:.3f} um from "
                          f"{nearest}, rule needs {required / units:.3f} um{below}")

    lines.append("")
    lines.append("Least spacing by rule and layer")
    lines.append(f"{'Rule':<14} {'Layer':<10} {'Nets':>5} {'Least um':>9} {'Required':>9} {'Margin':>8}")
    for (rule, layer), (count, distance, required, margin) in sorted(by_rule_layer.items()):
        shown = "none" if math.isinf(distance) else f"{distance / units:.3f}"
        lines.append(f"{rule:<14} {layer:<10} {count:>5} {shown:>9} {required / units:>9.3f} {margin:>+8.3f}")
    lines.append("")
    lines.append(f"RULE_SPACING read {layout.lines} lines in {times[0]:.1f} s, measured in {times[1]:.1f} s")
    lines.extend(faults)
    if faults:
        kinds = {}
        for fault in faults:
            kind = fault.split(":")[0].split()[1]
            kinds[kind] = kinds.get(kind, 0) + 1
        if layout.unparsed:
            kinds["parse"] = len(layout.unparsed)
        summary = ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items()))
        lines.append(f"CHECK FAIL: {len(measured)} nets under rules, faults: {summary}")
    else:
        if math.isinf(least_margin):
            lines.append(f"CHECK PASS: {len(measured)} nets under rules, as none are expected")
        else:
            lines.append(f"CHECK PASS: {len(measured)} nets under rules, least margin {least_margin:.3f} um")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--out", help="report file")
    parser.add_argument("--none-expected", action="store_true", help="no net under a rule is a pass")
    parser.add_argument("--reach", type=float, default=1.0, help="search beyond the largest rule spacing, um")
    parser.add_argument("--move-neighbour", metavar="DEF", help="write a bad copy with one neighbour moved inside a rule")
    parser.add_argument("--expect", help="with --move-neighbour, file for the fault line the copy must give")
    parser.add_argument("--move-rule", default="", help="with --move-neighbour, rule whose net is taken first")
    args = parser.parse_args()

    start = time.time()
    try:
        layout = Layout(args.def_path, args.lef)
        layout.read()
        read_time = time.time() - start
        results, own_counts, arrays = measure(layout, args.reach * layout.units)
        if args.move_neighbour:
            if layout.unparsed or not results:
                raise CheckError(f"{args.def_path} does not read cleanly or has no rule net, so no bad copy was made")
            return move_neighbour(layout, arrays, results, args.move_neighbour, args.expect or "/dev/null",
                                  args.move_rule)
        return report(layout, results, own_counts, args, (read_time, time.time() - start - read_time))
    except CheckError as error:
        print(f"CHECK FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
