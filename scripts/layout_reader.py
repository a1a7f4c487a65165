"""Read a placed DEF with the LEF views it refers to, for the project's floorplan and scan checks."""

import os
import pathlib
import re

PLATFORM_LEF = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lef"
SRAM_LEF = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
DEFAULT_LEFS = [PLATFORM_LEF / "sg13g2_tech.lef", PLATFORM_LEF / "sg13g2_stdcell.lef",
                SRAM_LEF / "RM_IHPSG13_2P_512x32_c2_bm_bist.lef"]


class LayoutError(Exception):
    pass


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}                 # pin name -> direction

    @property
    def is_block(self):
        return self.kind.startswith("BLOCK")

    @property
    def is_filler(self):
        return self.kind.startswith("CORE SPACER")


class Library:
    def __init__(self, paths):
        self.masters = {}
        self.routing_layers = []       # bottom up
        self.sites = {}
        for path in paths:
            if not pathlib.Path(path).exists():
                raise LayoutError(f"LEF {path} not found")
            self._read(pathlib.Path(path).read_text())

    def _read(self, text):
        master = None
        pin = None
        layer = None
        site = None
        properties = False
        for raw in text.splitlines():
            words = raw.split("#")[0].split()
            if not words:
                continue
            key = words[0]
            if properties or key == "PROPERTYDEFINITIONS":
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if master is None and layer is None and site is None:
                if key == "MACRO":
                    master = Master(words[1])
                    self.masters[master.name] = master
                elif key == "LAYER":
                    layer = words[1]
                elif key == "SITE":
                    site = words[1]
                continue
            if layer is not None:
                if key == "TYPE" and words[1] == "ROUTING":
                    self.routing_layers.append(layer)
                elif key == "END" and len(words) > 1 and words[1] == layer:
                    layer = None
                continue
            if site is not None:
                if key == "SIZE":
                    self.sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and len(words) > 1 and words[1] == site:
                    site = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    master.pins[pin] = words[1]
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                continue
            if key == "CLASS":
                master.kind = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif key == "PIN":
                pin = words[1]
                master.pins.setdefault(pin, "INPUT")
            elif key == "END" and len(words) > 1 and words[1] == master.name:
                master = None

    def layer_index(self, name):
        if name not in self.routing_layers:
            raise LayoutError(f"layer {name} is not a routing layer of the technology LEF")
        return self.routing_layers.index(name)


class Component:
    def __init__(self, name, master, status, x, y, orient):
        self.name = name
        self.master = master
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient

    def box(self, library):
        master = library.masters[self.master]
        width, height = master.width, master.height
        if self.orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return (self.x, self.y, self.x + width, self.y + height)


class Pin:
    def __init__(self, name, net, direction, use):
        self.name = name
        self.net = net
        self.direction = direction
        self.use = use
        self.shapes = []               # (layer, x0, y0, x1, y1) in microns, placed


def _unescape(name):
    return name.replace("\\", "")


def _orient_rect(rect, orient):
    x0, y0, x1, y1 = rect
    corners = [(x0, y0), (x1, y1)]
    turned = []
    for x, y in corners:
        turned.append({"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
                       "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orient])
    (ax, ay), (bx, by) = turned
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


class Layout:
    def __init__(self, def_path, library):
        self.library = library
        self.path = pathlib.Path(def_path)
        if not self.path.exists():
            raise LayoutError(f"DEF {def_path} not found")
        self.units = None
        self.die = None
        self.rows = []                 # (x0, y0, x1, y1)
        self.components = {}
        self.pins = {}
        self.nets = {}                 # net -> list of (component or "PIN", pin)
        self.shape_layers = {}         # layer -> count of shapes in pins, nets, special nets, blockages
        self.blockages = []            # (kind, layer, x0, y0, x1, y1)
        self._read()

    def _count_layer(self, layer):
        self.shape_layers[layer] = self.shape_layers.get(layer, 0) + 1

    def _read(self):
        text = self.path.read_text()
        match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        if not match:
            raise LayoutError("DEF has no UNITS line")
        self.units = float(match.group(1))
        match = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not match:
            raise LayoutError("DEF has no rectangular DIEAREA")
        self.die = tuple(int(value) / self.units for value in match.groups())

        for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
            site, x, y, count_x, count_y, step_x, step_y = match.groups()
            if site not in self.library.sites:
                raise LayoutError(f"row site {site} is not in the LEF")
            site_width, site_height = self.library.sites[site]
            x0 = int(x) / self.units
            y0 = int(y) / self.units
            width = (int(count_x) - 1) * int(step_x) / self.units + site_width
            height = (int(count_y) - 1) * int(step_y) / self.units + site_height
            self.rows.append((x0, y0, x0 + width, y0 + height))
        if not self.rows:
            raise LayoutError("DEF has no rows")

        self._read_components(self._section(text, "COMPONENTS"))
        self._read_pins(self._section(text, "PINS"))
        self._read_nets(self._section(text, "NETS"))
        self._read_special(self._section(text, "SPECIALNETS", required=False))
        self._read_blockages(self._section(text, "BLOCKAGES", required=False))

    @staticmethod
    def _section(text, name, required=True):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.M | re.S)
        if not match:
            if required:
                raise LayoutError(f"DEF has no {name} section")
            return ""
        return match.group(1)

    @staticmethod
    def _statements(section):
        for statement in section.split(";"):
            words = statement.split()
            if words and words[0] == "-":
                yield words

    def _read_components(self, section):
        for words in self._statements(section):
            name = _unescape(words[1])
            master = words[2]
            if master not in self.library.masters:
                raise LayoutError(f"component {name} has master {master}, which no LEF defines")
            status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
            for index, word in enumerate(words):
                if word in ("PLACED", "FIXED", "COVER"):
                    status = word
                    x = int(words[index + 2]) / self.units
                    y = int(words[index + 3]) / self.units
                    orient = words[index + 5]
            self.components[name] = Component(name, master, status, x, y, orient)

    def _read_pins(self, section):
        for words in self._statements(section):
            pin = Pin(_unescape(words[1]), None, None, None)
            pending = []
            for index, word in enumerate(words):
                if word == "NET":
                    pin.net = _unescape(words[index + 1])
                elif word == "DIRECTION":
                    pin.direction = words[index + 1]
                elif word == "USE":
                    pin.use = words[index + 1]
                elif word == "LAYER":
                    layer = words[index + 1]
                    rect = tuple(int(words[index + offset]) / self.units for offset in (3, 4, 7, 8))
                    pending.append((layer, rect))
                    self._count_layer(layer)
                elif word in ("PLACED", "FIXED", "COVER"):
                    x = int(words[index + 2]) / self.units
                    y = int(words[index + 3]) / self.units
                    orient = words[index + 5]
                    for layer, rect in pending:
                        x0, y0, x1, y1 = _orient_rect(rect, orient)
                        pin.shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
                    pending = []
            self.pins[pin.name] = pin

    def _read_nets(self, section):
        for words in self._statements(section):
            name = _unescape(words[1])
            connections = []
            index = 2
            while index < len(words) and words[index] == "(":
                connections.append((_unescape(words[index + 1]), words[index + 2]))
                index += 4
            self.nets[name] = connections
            self._layers_in_wiring(words[index:])

    def _read_special(self, section):
        for words in self._statements(section):
            self._layers_in_wiring(words)

    def _layers_in_wiring(self, words):
        for index, word in enumerate(words[:-1]):
            if word in ("ROUTED", "FIXED", "COVER", "NEW", "RECT", "POLYGON") and words[index + 1] != "(":
                if words[index + 1] in self.library.routing_layers or re.match(r"^(Metal|TopMetal)", words[index + 1]):
                    self._count_layer(words[index + 1])

    def _read_blockages(self, section):
        for words in self._statements(section):
            kind = words[1]
            layer = words[2] if kind == "LAYER" else ""
            if layer:
                self._count_layer(layer)
            for index, word in enumerate(words):
                if word == "RECT":
                    rect = tuple(int(words[index + offset]) / self.units for offset in (2, 3, 6, 7))
                    self.blockages.append((kind, layer) + rect)

    # DERIVED

    @property
    def core(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))

    def macros(self):
        return [component for component in self.components.values()
                if self.library.masters[component.master].is_block]

    def area(self):
        cells = 0.0
        macros = 0.0
        for component in self.components.values():
            master = self.library.masters[component.master]
            if master.is_filler:
                continue
            if master.is_block:
                macros += master.width * master.height
            else:
                cells += master.width * master.height
        return cells, macros

    def direction(self, component, pin):
        if component == "PIN":
            port = self.pins.get(pin)
            if port is None:
                raise LayoutError(f"net names port {pin}, which has no pin")
            # an input port drives the net inside the block
            return "OUTPUT" if port.direction == "INPUT" else "INPUT"
        master = self.library.masters[self.components[component].master]
        if pin not in master.pins:
            raise LayoutError(f"{component} ({master.name}) has no pin {pin}")
        return master.pins[pin]
