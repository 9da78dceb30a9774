# ============================================================================
# layout_db.py
# LEF and DEF reader for the layout checks
# ============================================================================
"""Reads the parts of LEF and DEF that the layout checks need.

Only the Python standard library is used. Anything that the reader can't
parse raises ParseError, which the checks turn into exit code 2.
"""

import os
import re


class ParseError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def metal_index(layer):
    match = re.fullmatch(r"M(\d+)", layer or "")
    return int(match.group(1)) if match else None


# LEF
# ----------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.cls = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}        # name -> {"direction", "use", "rects": [(layer, x1, y1, x2, y2)]}

    def signal_pins(self):
        return {name: pin for name, pin in self.pins.items()
                if pin["use"] not in ("POWER", "GROUND")}


class Lef:
    def __init__(self):
        self.macros = {}
        self.vias = {}        # name -> set of layers

    def read(self, path):
        if not os.path.isfile(path):
            raise ParseError("missing LEF %s" % path)
        with open(path) as handle:
            lines = handle.read().splitlines()
        macro = None
        pin = None
        via = None
        layer = None
        properties = False
        for line in lines:
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS":
                properties = True
            if properties:
                properties = not (key == "END" and len(words) > 1 and words[1] == "PROPERTYDEFINITIONS")
                continue
            if macro is None and via is None:
                if key == "MACRO" and len(words) > 1:
                    macro = Macro(words[1])
                    self.macros[macro.name] = macro
                elif key == "VIA" and len(words) > 1:
                    via = words[1]
                    self.vias[via] = set()
                continue
            if via is not None:
                if key == "LAYER":
                    self.vias[via].add(words[1])
                elif key == "END" and len(words) > 1 and words[1] == via:
                    via = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    pin["direction"] = words[1]
                elif key == "USE":
                    pin["use"] = words[1]
                elif key == "LAYER":
                    layer = words[1]
                elif key == "RECT" and layer is not None:
                    values = [float(word) for word in words[1:5]]
                    pin["rects"].append((layer,) + tuple(values))
                elif key == "END" and len(words) > 1 and words[1] == pin["name"]:
                    pin = None
                elif key == "END" and pin["use"] == "OBS" and (len(words) == 1 or words[1] == ";"):
                    pin = None
                elif key == "END" and len(words) > 1 and words[1] == macro.name:
                    pin = None
                    macro = None
                continue
            if key == "CLASS":
                macro.cls = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                macro.width = float(words[1])
                macro.height = float(words[3])
            elif key == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
                macro.pins[words[1]] = pin
                layer = None
            elif key == "OBS":
                layer = None
                pin = {"name": "\x00obs", "direction": "", "use": "OBS", "rects": []}
            elif key == "END" and len(words) > 1 and words[1] == macro.name:
                macro = None
        return self


def platform_dir():
    if os.environ.get("PLATFORM_DIR"):
        return os.environ["PLATFORM_DIR"]
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return os.path.join(flow_home, "platforms", "asap7")


def kit_lefs(platform, macros):
    lef_dir = os.path.join(platform, "lef")
    files = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
    for vt in ("R", "L", "SL"):
        files.append(os.path.join(lef_dir, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt))
    for macro in macros:
        files.append(os.path.join(lef_dir, macro + ".lef"))
    return files


# DEF
# ----------------------------------------------------------------------------

class Component:
    __slots__ = ("name", "master", "status", "x", "y", "orient")

    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Def:
    SECTIONS = ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "SPECIALNETS", "NETS",
                "VIAS", "GROUPS", "SCANCHAINS", "NONDEFAULTRULES", "PROPERTYDEFINITIONS",
                "FILLS", "PINPROPERTIES", "STYLES")

    def __init__(self, path):
        if not os.path.isfile(path):
            raise ParseError("missing DEF %s" % path)
        self.path = path
        self.design = None
        self.dbu = None
        self.die = None
        self.rows = []            # (x1, y1, x2, y2) in dbu
        self.components = {}
        self.pins = {}            # name -> {"net", "direction", "use", "shapes": [(layer, x1, y1, x2, y2)]}
        self.blockages = []       # (kind, layer, x1, y1, x2, y2)
        self.regions = []         # (name, [(x1, y1, x2, y2)])
        self.nets = {}            # name -> list of (instance or "PIN", pin)
        self.wires = []           # (net, special, layer, x1, y1, x2, y2) segments, dbu
        self.vias = []            # (net, special, via, x, y)
        self.via_layers = {}      # DEF VIAS
        self.scanchains = None
        self._read()

    # Statement reader: returns the tokens of each statement of a section.
    def _read(self):
        section = None
        tokens = []
        with open(self.path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    key = words[0]
                    if key in self.SECTIONS:
                        section = key
                        tokens = []
                        if key == "SCANCHAINS":
                            self.scanchains = []
                        continue
                    self._header(words)
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section and not tokens:
                    section = None
                    continue
                for word in words:
                    if word == ";":
                        self._statement(section, tokens)
                        tokens = []
                    elif word.endswith(";") and word != ";" and section not in ("NETS", "SPECIALNETS"):
                        tokens.append(word[:-1])
                        self._statement(section, tokens)
                        tokens = []
                    else:
                        tokens.append(word)
        if section is not None:
            raise ParseError("%s: section %s has no END" % (self.path, section))
        if self.dbu is None or self.die is None:
            raise ParseError("%s: no UNITS or DIEAREA" % self.path)

    def _header(self, words):
        key = words[0]
        if key == "DESIGN":
            self.design = words[1]
        elif key == "UNITS":
            self.dbu = int(words[3])
        elif key == "DIEAREA":
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            if len(numbers) != 4:
                raise ParseError("%s: DIEAREA is not a rectangle" % self.path)
            self.die = tuple(numbers)
        elif key == "ROW":
            x, y = int(words[3]), int(words[4])
            count_x, count_y = int(words[7]), int(words[9])
            step_x = int(words[11]) if len(words) > 11 else 0
            self.rows.append((x, y, x + count_x * step_x, y + count_y))

    def _statement(self, section, tokens):
        if not tokens or tokens[0] != "-":
            if section == "SCANCHAINS":
                return
            if tokens:
                raise ParseError("%s: unparsed statement in %s: %s" % (self.path, section, " ".join(tokens[:12])))
            return
        handler = getattr(self, "_" + section.lower(), None)
        if handler is not None:
            handler(tokens)

    def _components(self, tokens):
        name, master = tokens[1], tokens[2]
        status, x, y, orient = "UNPLACED", None, None, None
        for index, token in enumerate(tokens):
            if token in ("PLACED", "FIXED", "COVER", "FIRM"):
                status = token
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
        self.components[name] = Component(name, master, status, x, y, orient)

    def _pins(self, tokens):
        name = unescape(tokens[1])
        pin = {"net": None, "direction": "", "use": "SIGNAL", "shapes": []}
        shapes = []
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token == "NET":
                pin["net"] = tokens[index + 1]
            elif token == "DIRECTION":
                pin["direction"] = tokens[index + 1]
            elif token == "USE":
                pin["use"] = tokens[index + 1]
            elif token == "PORT":
                self._flush_port(shapes, pin)
                shapes = []
            elif token == "LAYER":
                layer = tokens[index + 1]
                j = index + 2
                while tokens[j] != "(":
                    j += 2 if tokens[j] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 1
                numbers = [int(tokens[j + 1]), int(tokens[j + 2]), int(tokens[j + 5]), int(tokens[j + 6])]
                shapes.append([layer] + numbers)
                index = j + 7
                continue
            elif token in ("PLACED", "FIXED", "COVER"):
                x, y, orient = int(tokens[index + 2]), int(tokens[index + 3]), tokens[index + 5]
                for shape in shapes:
                    shape.append((x, y, orient))
                self._flush_port(shapes, pin)
                shapes = []
            index += 1
        self._flush_port(shapes, pin)
        self.pins[name] = pin

    @staticmethod
    def _flush_port(shapes, pin):
        for shape in shapes:
            if len(shape) < 6:
                continue
            layer, x1, y1, x2, y2, (x, y, orient) = shape
            corners = [transform_offset(px, py, orient) for px, py in ((x1, y1), (x2, y2))]
            xs = [x + cx for cx, cy in corners]
            ys = [y + cy for cx, cy in corners]
            pin["shapes"].append((layer, min(xs), min(ys), max(xs), max(ys)))
        del shapes[:]

    def _blockages(self, tokens):
        kind = tokens[1]
        layer = tokens[2] if kind == "LAYER" else None
        for index, token in enumerate(tokens):
            if token == "RECT":
                numbers = [int(tokens[index + 2]), int(tokens[index + 3]), int(tokens[index + 6]), int(tokens[index + 7])]
                self.blockages.append((kind, layer) + tuple(numbers))

    def _regions(self, tokens):
        rects = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            rects.append((int(tokens[index + 1]), int(tokens[index + 2]), int(tokens[index + 5]), int(tokens[index + 6])))
            index += 8
        self.regions.append((tokens[1], rects))

    def _vias(self, tokens):
        layers = set()
        for index, token in enumerate(tokens):
            if token in ("RECT", "POLYGON"):
                layers.add(tokens[index + 1])
            elif token == "LAYERS":
                layers.update(tokens[index + 1:index + 4])
        self.via_layers[tokens[1]] = layers

    def _specialnets(self, tokens):
        self._net(tokens, True)

    def _nets(self, tokens):
        self._net(tokens, False)

    def _net(self, tokens, special):
        name = tokens[1]
        connections = []
        index = 2
        while index < len(tokens) and tokens[index] == "(":
            end = tokens.index(")", index)
            if end - index >= 3:
                connections.append((tokens[index + 1], unescape(tokens[index + 2])))
            index = end + 1
        if not special:
            self.nets[name] = connections
        while index < len(tokens):
            if tokens[index] in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                index = self._route(name, special, tokens, index + 1)
            else:
                index += 1

    def _route(self, net, special, tokens, index):
        layer = tokens[index]
        index += 1
        last = None
        while index < len(tokens):
            token = tokens[index]
            if token in ("NEW", "+", "ROUTED", "FIXED", "COVER", "SHIELD", "NOSHIELD"):
                if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK", "WIDTH"):
                    index += 3
                    continue
                return index
            if token == "(":
                values = []
                j = index + 1
                while tokens[j] != ")":
                    values.append(tokens[j])
                    j += 1
                if last is None:
                    x, y = int(values[0]), int(values[1])
                else:
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                if last is not None and (x, y) != last:
                    self.wires.append((net, special, layer, min(x, last[0]), min(y, last[1]),
                                       max(x, last[0]), max(y, last[1])))
                last = (x, y)
                index = j + 1
                continue
            if token == "RECT" and last is not None:
                numbers = [int(tokens[index + k]) for k in (2, 3, 4, 5)]
                self.wires.append((net, special, layer, last[0] + numbers[0], last[1] + numbers[1],
                                   last[0] + numbers[2], last[1] + numbers[3]))
                index += 7
                continue
            if token in ("TAPER", "VIRTUAL"):
                index += 1
                continue
            if token in ("TAPERRULE", "MASK"):
                index += 2
                continue
            if re.fullmatch(r"-?\d+", token):
                index += 1
                continue
            if last is not None:
                self.vias.append((net, special, token, last[0], last[1]))
            index += 1
        return index

    # Utility functions
    def microns(self, value):
        return value / float(self.dbu)

    def die_microns(self):
        return tuple(self.microns(value) for value in self.die)


def transform_offset(x, y, orient):
    # Pin shapes in DEF are given relative to the pin's location, in its orientation.
    if orient in (None, "N"):
        return x, y
    if orient == "S":
        return -x, -y
    if orient == "W":
        return -y, x
    if orient == "E":
        return y, -x
    if orient == "FN":
        return -x, y
    if orient == "FS":
        return x, -y
    if orient == "FW":
        return y, x
    if orient == "FE":
        return -y, -x
    raise ParseError("unknown orientation %s" % orient)


def placed_point(x, y, width, height, orient):
    """Position of a master-frame point inside the placed bounding box."""
    if orient == "N":
        return x, y
    if orient == "S":
        return width - x, height - y
    if orient == "FN":
        return width - x, y
    if orient == "FS":
        return x, height - y
    if orient == "W":
        return height - y, x
    if orient == "E":
        return y, width - x
    if orient == "FW":
        return y, x
    if orient == "FE":
        return height - y, width - x
    raise ParseError("unknown orientation %s" % orient)


def placed_size(width, height, orient):
    if orient in ("W", "E", "FW", "FE"):
        return height, width
    return width, height


def instance_box(component, macro, dbu):
    """Placed bounding box of an instance, in microns."""
    width, height = placed_size(macro.width, macro.height, component.orient)
    x = component.x / float(dbu)
    y = component.y / float(dbu)
    return (x, y, x + width, y + height)


def pins_box(component, macro, dbu, names):
    """Bounding box in microns of the given master pins as placed."""
    xs, ys = [], []
    x0 = component.x / float(dbu)
    y0 = component.y / float(dbu)
    for name in names:
        for layer, x1, y1, x2, y2 in macro.pins[name]["rects"]:
            for px, py in ((x1, y1), (x2, y2)):
                qx, qy = placed_point(px, py, macro.width, macro.height, component.orient)
                xs.append(x0 + qx)
                ys.append(y0 + qy)
    if not xs:
        return None
    return (min(xs), min(ys), max(xs), max(ys))


def facing_side(box, pins):
    """Edge of BOX nearest to the centre of the PINS box: west, east, south or north."""
    cx = (pins[0] + pins[2]) / 2.0
    cy = (pins[1] + pins[3]) / 2.0
    distances = {"west": cx - box[0], "east": box[2] - cx, "south": cy - box[1], "north": box[3] - cy}
    return min(distances, key=distances.get)


def box_distance(a, b):
    dx = max(0.0, max(a[0], b[0]) - min(a[2], b[2]))
    dy = max(0.0, max(a[1], b[1]) - min(a[3], b[3]))
    return max(dx, dy) if dx == 0 or dy == 0 else (dx * dx + dy * dy) ** 0.5


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]
