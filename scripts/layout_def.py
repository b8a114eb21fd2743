"""DEF and LEF reading for the layout pictures and tables."""

import collections
import re

POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
LAYER_RECT = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
WIRE = re.compile(r"(?:ROUTED|FIXED|COVER|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+(\w+)\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*(?:-?\d+)?\s*\)\s*)+)")
ROUTE_LAYER = re.compile(r"(?:ROUTED|NEW)\s+(M\d+)\b")
RECT = re.compile(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


class LayoutError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef(paths):
    """Size of each macro in um and the names of its output pins."""
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = None
        pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"]:
                    macro = fields[1]
                elif fields[:1] == ["PIN"] and macro:
                    pin = fields[1]
                elif fields[:2] == ["DIRECTION", "OUTPUT"] and pin:
                    outputs[macro].add(pin)
                match = SIZE.match(line)
                if match and macro:
                    sizes[macro] = (float(match.group(1)), float(match.group(2)))
    if not sizes:
        raise LayoutError(f"no macro sizes in {', '.join(paths)}")
    return sizes, outputs


class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "status")

    def __init__(self, name, master, x, y, orient, status):
        self.name = name
        self.master = master
        self.x = x
        self.y = y
        self.orient = orient
        self.status = status


class Design:
    """One DEF in um: die, rows, placed components, pins, blockages, supply wires and, if asked,
    the connections of each signal net, with ports as ("PIN", port), and the layers of its wiring."""

    def __init__(self, path, with_nets=False):
        self.path = path
        self.name = None
        self.units = None
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = []
        self.blockages = []
        self.supply_wires = []
        self.nets = {}
        self.signal_layers = collections.Counter()
        self._read(with_nets)
        if self.units is None or self.die is None or not self.components:
            raise LayoutError(f"{path}: no units, die area or placed components")

    def _um(self, value):
        return int(value) / self.units

    def _read(self, with_nets):
        section = None
        statement = []
        net = None
        routing = False
        with open(self.path) as handle:
            for line in handle:
                stripped = line.strip()
                head = stripped.split(" ", 1)[0]
                if section is None:
                    if head == "DESIGN":
                        self.name = stripped.split()[1]
                    elif stripped.startswith("UNITS DISTANCE MICRONS"):
                        self.units = float(stripped.split()[3])
                    elif head == "DIEAREA":
                        values = [self._um(value) for value in re.findall(r"-?\d+", stripped)]
                        xs, ys = values[0::2], values[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif head == "ROW":
                        fields = stripped.split()
                        self.rows.append((self._um(fields[3]), self._um(fields[4]), fields[5],
                                          int(fields[7]), int(fields[9]), self._um(fields[11])))
                    elif head in ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS"):
                        section = head
                    elif head == "NETS":
                        section = "NETS" if with_nets else "SKIP"
                    continue
                if head == "END" and stripped.split()[1:2] == [section if section != "SKIP" else "NETS"]:
                    section = None
                    continue
                if section == "SKIP":
                    continue

                if section == "NETS":
                    if stripped.startswith("- "):
                        net = plain(stripped.split()[1])
                        self.nets[net] = []
                        routing = False
                    if not routing:
                        text = stripped
                        if "+" in text:
                            cut = text.index("+")
                            self.signal_layers.update(ROUTE_LAYER.findall(text[cut:]))
                            text = text[:cut]
                            routing = True
                        self.nets[net].extend((plain(inst), plain(pin)) for inst, pin in CONNECTION.findall(text))
                    else:
                        self.signal_layers.update(ROUTE_LAYER.findall(stripped))
                    if stripped.endswith(";"):
                        routing = True
                    continue

                if section == "SPECIALNETS":
                    if stripped.startswith("- "):
                        net = stripped.split()[1]
                    for layer, width, shape, points in WIRE.findall(stripped):
                        self._supply_wire(net, layer, int(width), shape, points)
                    continue

                statement.append(stripped)
                if not stripped.endswith(";"):
                    continue
                text = " ".join(statement)
                statement = []
                if section == "COMPONENTS":
                    self._component(text)
                elif section == "PINS":
                    self._pin(text)
                elif section == "BLOCKAGES":
                    self._blockage(text)

    def _component(self, text):
        fields = text.split()
        match = PLACEMENT.search(text)
        if not match:
            return
        status, x, y, orient = match.groups()
        name = plain(fields[1])
        self.components[name] = Component(name, fields[2], self._um(x), self._um(y), orient, status)

    def _pin(self, text):
        fields = text.split()
        name = plain(fields[1])
        direction = re.search(r"\+\s+DIRECTION\s+(\w+)", text)
        use = re.search(r"\+\s+USE\s+(\w+)", text)
        # A pin may have several ports, each with its own shapes and placement.
        for port in re.split(r"\+\s+PORT\b", text)[1:] or [text]:
            shapes = LAYER_RECT.findall(port)
            match = PLACEMENT.search(port)
            if not shapes or not match:
                continue
            _, px, py, orient = match.groups()
            px, py = self._um(px), self._um(py)
            for layer, *corners in shapes:
                x0, y0, x1, y1 = (self._um(value) for value in corners)
                x0, y0, x1, y1 = rotate_box((x0, y0, x1, y1), orient)
                self.pins.append({
                    "name": name,
                    "direction": direction.group(1) if direction else "",
                    "use": use.group(1) if use else "SIGNAL",
                    "layer": layer,
                    "box": (px + x0, py + y0, px + x1, py + y1),
                })

    def _blockage(self, text):
        kind = text.split()[1]
        layer = re.search(r"-\s+LAYER\s+(\S+)", text)
        component = re.search(r"\+\s+COMPONENT\s+(\S+)", text)
        for corners in RECT.findall(text):
            x0, y0, x1, y1 = (self._um(value) for value in corners)
            self.blockages.append({
                "kind": "routing" if kind == "LAYER" else "placement",
                "layer": layer.group(1) if layer else "",
                "component": plain(component.group(1)) if component else "",
                "soft": "+ SOFT" in text,
                "partial": "+ PARTIAL" in text,
                "box": (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)),
            })

    def _supply_wire(self, net, layer, width, shape, points):
        coordinates = []
        for x, y, _ in POINT.findall(points):
            previous = coordinates[-1] if coordinates else (None, None)
            coordinates.append((previous[0] if x == "*" else self._um(x),
                                previous[1] if y == "*" else self._um(y)))
        for (x0, y0), (x1, y1) in zip(coordinates, coordinates[1:]):
            self.supply_wires.append({"net": net, "layer": layer, "width": width / self.units,
                                      "shape": shape, "start": (x0, y0), "end": (x1, y1)})


def rotate_box(box, orient):
    x0, y0, x1, y1 = box
    turns = {"N": (x0, y0, x1, y1), "S": (-x1, -y1, -x0, -y0), "W": (-y1, x0, -y0, x1),
             "E": (y0, -x1, y1, -x0), "FN": (-x1, y0, -x0, y1), "FS": (x0, -y1, x1, -y0),
             "FE": (y0, x0, y1, x1), "FW": (-y1, -x1, -y0, -x0)}
    if orient not in turns:
        raise LayoutError(f"unknown orientation {orient}")
    return turns[orient]


def placed_box(component, sizes):
    """Outline of a component in um. A turned master swaps its width and height."""
    if component.master not in sizes:
        raise LayoutError(f"no LEF size for {component.master}")
    width, height = sizes[component.master]
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def block_transform(component, width, height):
    """Maps a point of a block's own frame into the parent for the block's placement."""
    orient = component.orient
    if orient not in ("N", "S", "FN", "FS"):
        raise LayoutError(f"{component.name} is turned ({orient})")
    x_flip = orient in ("FN", "S")
    y_flip = orient in ("FS", "S")

    def transform(x, y):
        return (component.x + (width - x if x_flip else x), component.y + (height - y if y_flip else y))

    return transform
