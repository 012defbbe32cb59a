"""Small readers for the LEF and DEF text that the check scripts need."""

import os
import re


def tokens(path):
    """Words of a LEF or DEF file, without comments, quoted text or property definitions."""
    quoted = False
    skipping = False
    previous = None
    with open(path) as handle:
        for line in handle:
            if "#" in line and not quoted:
                line = line[: line.index("#")]
            for number, part in enumerate(line.split('"')):
                if number > 0:
                    quoted = not quoted
                if quoted:
                    continue
                for word in part.replace(";", " ; ").split():
                    if word == "PROPERTYDEFINITIONS":
                        skipping = previous != "END"
                    elif not skipping:
                        yield word
                    previous = word


def read_settings(path):
    """Plain `set name value` lines of a Tcl settings file."""
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2).strip("{}")
    return values


def kit_lefs():
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    names = ["asap7_tech_1x_201209.lef"]
    names += ["asap7sc7p5t_28_%s_1x_220121a.lef" % vt for vt in ("R", "L", "SL")]
    names += ["fakeram7_256x34.lef", "fakeregfile_32x46.lef", "fakeregfile_64x64.lef"]
    return [os.path.join(platform, name) for name in names]


class Lef:
    """Layers, vias and macros (size, class, pin directions and shapes) of LEF files."""

    def __init__(self, paths):
        self.units = 1000
        self.layers = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self._read(path)

    def _read(self, path):
        words = list(tokens(path))
        index = 0
        while index < len(words):
            word = words[index]
            if word == "LAYER" and words[index + 2] in ("TYPE",):
                index = self._layer(words, index)
            elif word == "VIA" and index + 1 < len(words):
                index = self._via(words, index)
            elif word == "MACRO":
                index = self._macro(words, index)
            else:
                index += 1

    def _layer(self, words, index):
        name = words[index + 1]
        layer = {"type": words[index + 3]}
        index += 4
        while not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "WIDTH" and "width" not in layer:
                layer["width"] = float(words[index + 1])
            if words[index] == "DIRECTION":
                layer["direction"] = words[index + 1]
            index += 1
        self.layers[name] = layer
        return index + 2

    def _via(self, words, index):
        name = words[index + 1]
        shapes = []
        layer = None
        index += 2
        while not (words[index] == "END" and words[index + 1] == name):
            if words[index] == "LAYER":
                layer = words[index + 1]
            elif words[index] == "RECT" and layer:
                x1, y1, x2, y2 = (float(value) for value in words[index + 1: index + 5])
                shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 1
        self.vias[name] = [(layer, x1 * self.units, y1 * self.units, x2 * self.units, y2 * self.units)
                           for layer, x1, y1, x2, y2 in shapes]
        return index + 2

    def _macro(self, words, index):
        name = words[index + 1]
        macro = {"class": None, "size": (0.0, 0.0), "pins": {}, "shapes": []}
        index += 2
        pin = None
        layer = None
        while not (words[index] == "END" and words[index + 1] == name):
            word = words[index]
            if word == "CLASS" and macro["class"] is None:
                macro["class"] = words[index + 1] + ("" if words[index + 2] == ";" else " " + words[index + 2])
            elif word == "SIZE":
                macro["size"] = (float(words[index + 1]), float(words[index + 3]))
            elif word == "PIN":
                pin = words[index + 1]
                macro["pins"][pin] = {"direction": None, "use": None}
            elif word == "OBS":
                pin = None
            elif word == "DIRECTION" and pin:
                macro["pins"][pin]["direction"] = words[index + 1]
            elif word == "USE" and pin:
                macro["pins"][pin]["use"] = words[index + 1]
            elif word == "LAYER":
                layer = words[index + 1]
            elif word == "RECT" and layer:
                x1, y1, x2, y2 = (float(value) for value in words[index + 1: index + 5])
                macro["shapes"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            index += 1
        self.macros[name] = macro
        return index + 2


def transform(box, orient, width, height):
    """A box in a master's frame, turned by a DEF orientation and moved so that the result starts at 0."""
    x1, y1, x2, y2 = box
    if orient == "N":
        points = [(x1, y1), (x2, y2)]
    elif orient == "S":
        points = [(width - x1, height - y1), (width - x2, height - y2)]
    elif orient == "FN":
        points = [(width - x1, y1), (width - x2, y2)]
    elif orient == "FS":
        points = [(x1, height - y1), (x2, height - y2)]
    elif orient == "W":
        points = [(height - y1, x1), (height - y2, x2)]
    elif orient == "E":
        points = [(y1, width - x1), (y2, width - x2)]
    elif orient == "FW":
        points = [(y1, x1), (y2, x2)]
    elif orient == "FE":
        points = [(height - y1, width - x1), (height - y2, width - x2)]
    else:
        raise ValueError("unknown orientation " + orient)
    (ax, ay), (bx, by) = points
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


class Def:
    """Die, rows, tracks, components, pins, blockages, vias and the wiring of a DEF file."""

    def __init__(self, path, want_wiring=True):
        self.units = 1000
        self.die = None
        self.rows = []
        self.tracks = []
        self.components = {}
        self.pins = {}
        self.vias = {}
        self.blockages = []
        self.fills = []
        self.special = {}
        self.nets = {}
        self.wiring = []
        self.want_wiring = want_wiring
        self._read(path)

    def _read(self, path):
        words = list(tokens(path))
        index = 0
        while index < len(words):
            word = words[index]
            if word == "UNITS":
                self.units = int(words[index + 3])
                index += 4
            elif word == "DIEAREA":
                values = []
                index += 1
                while words[index] != ";":
                    if words[index] not in "()":
                        values.append(int(words[index]))
                    index += 1
                xs, ys = values[0::2], values[1::2]
                self.die = (min(xs), min(ys), max(xs), max(ys))
            elif word == "ROW":
                site, x, y, orient = words[index + 2], int(words[index + 3]), int(words[index + 4]), words[index + 5]
                count_x, count_y = int(words[index + 7]), int(words[index + 9])
                step_x = int(words[index + 11])
                self.rows.append({"site": site, "x": x, "y": y, "orient": orient,
                                  "count": count_x * count_y, "step": step_x})
                index += 6
            elif word == "TRACKS":
                self.tracks.append({"axis": words[index + 1], "start": int(words[index + 2]),
                                    "count": int(words[index + 4]), "step": int(words[index + 6]),
                                    "layers": self._until(words, index + 8)})
                index += 8
            elif word == "VIAS" and words[index + 2] == ";":
                index = self._vias(words, index + 3)
            elif word == "COMPONENTS" and words[index + 2] == ";":
                index = self._components(words, index + 3)
            elif word == "PINS" and words[index + 2] == ";":
                index = self._pins(words, index + 3)
            elif word == "BLOCKAGES" and words[index + 2] == ";":
                index = self._blockages(words, index + 3)
            elif word == "FILLS" and words[index + 2] == ";":
                index = self._fills(words, index + 3)
            elif word == "SPECIALNETS" and words[index + 2] == ";":
                index = self._nets(words, index + 3, True)
            elif word == "NETS" and words[index + 2] == ";":
                index = self._nets(words, index + 3, False)
            else:
                index += 1

    @staticmethod
    def _until(words, index):
        found = []
        while words[index] != ";":
            found.append(words[index])
            index += 1
        return found

    def _vias(self, words, index):
        while words[index] != "END":
            name = words[index + 1]
            index += 2
            rule = {}
            shapes = []
            while words[index] != ";":
                key = words[index]
                if key == "+" and words[index + 1] == "RECT":
                    layer = words[index + 2]
                    x1, y1, x2, y2 = (int(words[index + position]) for position in (4, 5, 8, 9))
                    shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                    index += 11
                    continue
                if key == "+" and words[index + 1] in ("CUTSIZE", "CUTSPACING", "ENCLOSURE", "ROWCOL",
                                                        "LAYERS", "ORIGIN", "OFFSET", "VIARULE"):
                    values = []
                    position = index + 2
                    while words[position] not in ("+", ";"):
                        values.append(words[position])
                        position += 1
                    rule[words[index + 1]] = values
                    index = position
                    continue
                index += 1
            if rule:
                shapes = self._rule_shapes(rule)
            self.vias[name] = shapes
            index += 1
        return index + 2

    @staticmethod
    def _rule_shapes(rule):
        cut_x, cut_y = (int(value) for value in rule["CUTSIZE"])
        space_x, space_y = (int(value) for value in rule["CUTSPACING"])
        rows, columns = (int(value) for value in rule.get("ROWCOL", ["1", "1"]))
        bottom_x, bottom_y, top_x, top_y = (int(value) for value in rule["ENCLOSURE"])
        bottom, cut, top = rule["LAYERS"]
        origin_x, origin_y = (int(value) for value in rule.get("ORIGIN", ["0", "0"]))
        offsets = [int(value) for value in rule.get("OFFSET", ["0", "0", "0", "0"])]
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        shapes = []
        for layer, enclosure_x, enclosure_y, shift_x, shift_y in (
                (bottom, bottom_x, bottom_y, offsets[0], offsets[1]),
                (top, top_x, top_y, offsets[2], offsets[3])):
            half_x = width / 2 + enclosure_x
            half_y = height / 2 + enclosure_y
            shapes.append((layer, origin_x + shift_x - half_x, origin_y + shift_y - half_y,
                           origin_x + shift_x + half_x, origin_y + shift_y + half_y))
        shapes.append((cut, origin_x - width / 2, origin_y - height / 2, origin_x + width / 2, origin_y + height / 2))
        return shapes

    def _components(self, words, index):
        while words[index] != "END":
            name, master = words[index + 1], words[index + 2]
            component = {"master": master, "status": None, "x": None, "y": None, "orient": None}
            index += 3
            while words[index] != ";":
                if words[index] in ("PLACED", "FIXED", "COVER"):
                    component["status"] = words[index]
                    component["x"] = int(words[index + 2])
                    component["y"] = int(words[index + 3])
                    component["orient"] = words[index + 5]
                    index += 6
                    continue
                if words[index] == "UNPLACED":
                    component["status"] = "UNPLACED"
                index += 1
            self.components[name] = component
            index += 1
        return index + 2

    def _pins(self, words, index):
        while words[index] != "END":
            name = words[index + 1]
            pin = {"net": None, "direction": None, "use": None, "ports": []}
            shapes = []
            index += 2
            while words[index] != ";":
                word = words[index]
                if word == "+" and words[index + 1] == "NET":
                    pin["net"] = words[index + 2]
                elif word == "+" and words[index + 1] == "DIRECTION":
                    pin["direction"] = words[index + 2]
                elif word == "+" and words[index + 1] == "USE":
                    pin["use"] = words[index + 2]
                elif word == "+" and words[index + 1] == "PORT":
                    if shapes:
                        pin["ports"].append(shapes)
                    shapes = []
                elif word == "+" and words[index + 1] == "LAYER":
                    layer = words[index + 2]
                    position = index + 3
                    if words[position] == "MASK":
                        position += 2
                    x1, y1, x2, y2 = (int(words[position + offset]) for offset in (1, 2, 5, 6))
                    shapes.append({"layer": layer, "box": (x1, y1, x2, y2)})
                elif word == "+" and words[index + 1] in ("PLACED", "FIXED", "COVER"):
                    for shape in shapes:
                        if "at" not in shape:
                            shape["at"] = (int(words[index + 3]), int(words[index + 4]), words[index + 6])
                index += 1
            if shapes:
                pin["ports"].append(shapes)
            self.pins[name] = pin
            index += 1
        return index + 2

    def pin_shapes(self, name):
        """Absolute boxes of every shape of a pin, as (layer, x1, y1, x2, y2)."""
        found = []
        for port in self.pins[name]["ports"]:
            for shape in port:
                if "at" not in shape:
                    continue
                x, y, orient = shape["at"]
                x1, y1, x2, y2 = shape["box"]
                if orient in ("N", "FN", "S", "FS"):
                    if orient in ("S", "FN"):
                        x1, x2 = -x2, -x1
                    if orient in ("S", "FS"):
                        y1, y2 = -y2, -y1
                elif orient == "W":
                    x1, y1, x2, y2 = -y2, x1, -y1, x2
                elif orient == "E":
                    x1, y1, x2, y2 = y1, -x2, y2, -x1
                else:
                    raise ValueError("pin %s has the orientation %s" % (name, orient))
                found.append((shape["layer"], x + x1, y + y1, x + x2, y + y2))
        return found

    def _blockages(self, words, index):
        while words[index] != "END":
            statement = []
            while words[index] != ";":
                statement.append(words[index])
                index += 1
            index += 1
            if "LAYER" in statement and "RECT" in statement:
                layer = statement[statement.index("LAYER") + 1]
                at = statement.index("RECT")
                x1, y1, x2, y2 = (int(statement[at + offset]) for offset in (2, 3, 6, 7))
                self.blockages.append((layer, x1, y1, x2, y2))
        return index + 2

    def _fills(self, words, index):
        while words[index] != "END":
            statement = []
            while words[index] != ";":
                statement.append(words[index])
                index += 1
            index += 1
            if "LAYER" in statement:
                layer = statement[statement.index("LAYER") + 1]
                for at, word in enumerate(statement):
                    if word == "RECT":
                        x1, y1, x2, y2 = (int(statement[at + offset]) for offset in (2, 3, 6, 7))
                        self.fills.append((layer, x1, y1, x2, y2))
        return index + 2

    def _nets(self, words, index, special):
        while words[index] != "END":
            name = words[index + 1]
            index += 2
            connections = []
            while words[index] not in ("+", ";"):
                if words[index] == "(":
                    connections.append((words[index + 1], words[index + 2]))
                    index += 4
                else:
                    index += 1
            statement_end = index
            while words[statement_end] != ";":
                statement_end += 1
            if self.want_wiring:
                self._wiring(name, words[index:statement_end], special)
            (self.special if special else self.nets)[name] = connections
            index = statement_end + 1
        return index + 2

    def _wiring(self, net, words, special):
        index = 0
        layer = None
        width = None
        previous = None
        while index < len(words):
            word = words[index]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer = words[index + 1]
                index += 2
                previous = None
                width = None
                if special and index < len(words) and words[index] not in ("(", "+"):
                    width = int(words[index])
                    index += 1
                continue
            if word == "+" and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                index += 1
                continue
            if word in ("TAPER", "VIRTUAL"):
                index += 1
                continue
            if word == "TAPERRULE":
                index += 2
                continue
            if word == "+" and words[index + 1] == "RECT":
                rect_layer = words[index + 2]
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (4, 5, 8, 9))
                self.wiring.append((net, rect_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
                index += 11
                continue
            if word == "+" and words[index + 1] in ("SHAPE", "MASK", "STYLE"):
                index += 3
                continue
            if word == "+":
                index += 2
                continue
            if word == "MASK":
                index += 2
                continue
            if word == "(":
                x = previous[0] if words[index + 1] == "*" else int(words[index + 1])
                y = previous[1] if words[index + 2] == "*" else int(words[index + 2])
                end = index + 3
                extension = None
                if words[end] != ")":
                    extension = int(words[end])
                    end += 1
                current = (x, y)
                if previous is not None and layer is not None:
                    half = (width if width is not None else self.layer_width(layer)) / 2
                    x1, x2 = sorted((previous[0], x))
                    y1, y2 = sorted((previous[1], y))
                    self.wiring.append((net, layer, x1 - half, y1 - half, x2 + half, y2 + half))
                previous = current
                index = end + 1
                continue
            if word == "RECT" and previous is not None:
                x1, y1, x2, y2 = (int(words[index + offset]) for offset in (2, 3, 4, 5))
                self.wiring.append((net, layer, previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2))
                index += 7
                continue
            if previous is not None and word != ")":
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if index + 1 < len(words) and words[index + 1] == "DO":
                    columns, rows = int(words[index + 2]), int(words[index + 4])
                    step_x, step_y = int(words[index + 6]), int(words[index + 7])
                for column in range(columns):
                    for row in range(rows):
                        at_x = previous[0] + column * step_x
                        at_y = previous[1] + row * step_y
                        for via_layer, x1, y1, x2, y2 in self.via_shapes(word):
                            self.wiring.append((net, via_layer, at_x + x1, at_y + y1, at_x + x2, at_y + y2))
                index += 8 if columns * rows > 1 or (index + 1 < len(words) and words[index + 1] == "DO") else 1
                continue
            index += 1

    lef = None

    def layer_width(self, layer):
        return self.lef.layers[layer]["width"] * self.units

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if self.lef is not None and name in self.lef.vias:
            return self.lef.vias[name]
        raise KeyError("via %s is defined neither in the DEF nor in the LEF" % name)
