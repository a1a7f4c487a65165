"""Netlists for the ECO plan: Liberty functions, gate-level Verilog and random simulation.

Every net is given a value over random samples of the register outputs, macro outputs and input ports,
keyed by their names, so that two netlists of the same registers can be compared net by net.
"""
import hashlib
import re

WORDS = 4          # 64-bit words of random values per signal
MASK = (1 << (64 * WORDS)) - 1
BUFFERS = re.compile(r"^sg13g2_buf_\d+$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|lgcp|slgcp|sighold)")
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1", "sg13g2_dfrbpq_2": "sg13g2_sdfrbpq_2",
             "sg13g2_dfrbp_1": "sg13g2_sdfrbp_1", "sg13g2_dfrbp_2": "sg13g2_sdfrbp_2"}
DATA_PINS = {"D"}
TREE_PINS = {"CLK", "RESET_B"}


def group_end(text, start):
    """Index just past the brace that closes the group whose body starts at start."""
    depth = 1
    position = start
    while depth:
        brace = text.find("{", position)
        close = text.find("}", position)
        if brace != -1 and brace < close:
            depth += 1
            position = brace + 1
        else:
            depth -= 1
            position = close + 1
    return position


def read_liberty(path):
    """Pin directions and output functions of each cell."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        body = text[match.end():group_end(text, match.end())]
        pins = {}
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = body[pin.end():group_end(body, pin.end())]
            own = re.sub(r"\{[^{}]*\}", "", pin_body)
            while re.search(r"\{[^{}]*\}", own):
                own = re.sub(r"\{[^{}]*\}", "", own)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
            function = re.search(r"function\s*:\s*\"([^\"]*)\"", own)
            pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                  function.group(1) if function else None)
        cells[match.group(1)] = pins
    return cells


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", python)
    return eval("lambda v: (" + python + ")")


def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        return token[1:].strip()
    return token


def read_netlist(path):
    """Ports, and instances as (master, {pin: [nets, most significant first]})."""
    text = open(path).read()
    body = text[text.index(";", text.index("module")) + 1:]
    inputs = {}
    outputs = {}
    for kind, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
            else:
                bits = [name]
            (inputs if kind == "input" else outputs)[name] = bits
    instances = {}
    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.M | re.S)
    for master, name, connections in statement.findall(body):
        if master in ("input", "output", "wire", "module"):
            continue
        pins = {}
        for pin, connection in re.findall(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", connections):
            if connection.startswith("{"):
                nets = [net_name(item) for item in connection[1:-1].split(",")]
            elif connection == "":
                continue
            else:
                nets = [net_name(connection)]
            pins[pin] = nets
        instances[net_name(name)] = (master, pins)
    return inputs, outputs, instances


def random_value(key):
    digest = hashlib.sha256(key.encode()).digest()
    value = 0
    while value.bit_length() < 64 * WORDS:
        digest = hashlib.sha256(digest).digest()
        value = (value << 256) | int.from_bytes(digest, "big")
    return value & MASK


class Netlist:
    def __init__(self, path, cells):
        self.inputs, self.outputs, self.instances = read_netlist(path)
        self.cells = cells
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.instances.items():
            for pin, nets in pins.items():
                direction = self.direction(master, pin)
                for bit, net in enumerate(nets):
                    index = len(nets) - 1 - bit
                    if direction == "output":
                        self.driver[net] = (name, pin, index)
                    else:
                        self.loads.setdefault(net, []).append((name, pin, index))
        for bits in self.inputs.values():
            for bit in bits:
                self.driver[bit] = ("<port>", bit, 0)

    def direction(self, master, pin):
        if master in self.cells:
            return self.cells[master].get(pin, ("input", None))[0]
        return "output" if pin.endswith("DOUT") else "input"

    def is_boundary(self, instance):
        master = self.instances[instance][0]
        return master not in self.cells or bool(SEQUENTIAL.match(master))

    def source_key(self, net):
        """The boundary name of a net that a boundary drives, or None for combinational logic."""
        if net in ("1'b0", "1'b1"):
            return "const:" + net[-1]
        if net not in self.driver:
            raise SystemExit(f"net {net} has no driver")
        instance, pin, index = self.driver[net]
        if instance == "<port>":
            return "port:" + pin
        if self.is_boundary(instance):
            master = self.instances[instance][0]
            suffix = f"[{index}]" if len(self.instances[instance][1][pin]) > 1 else ""
            return f"{'reg' if master in self.cells else 'macro'}:{instance}/{pin}{suffix}"
        return None

    def simulate(self):
        values = {}
        functions = {}
        order = []
        visiting = set()

        def visit(net):
            stack = [(net, False)]
            while stack:
                current, ready = stack.pop()
                if current in values:
                    continue
                key = self.source_key(current)
                if key is not None:
                    if key.startswith("const:"):
                        values[current] = MASK if key.endswith("1") else 0
                    else:
                        values[current] = random_value(key)
                    continue
                instance, pin, _ = self.driver[current]
                master, pins = self.instances[instance]
                if ready:
                    if master not in functions:
                        functions[master] = {name: compile_function(function)
                                             for name, (direction, function) in self.cells[master].items()
                                             if direction == "output" and function}
                    inputs = {name: values[nets[0]] for name, nets in pins.items()
                              if self.direction(master, name) == "input"}
                    for output, nets in pins.items():
                        if self.direction(master, output) == "output":
                            values[nets[0]] = functions[master][output](inputs) & MASK
                    continue
                if current in visiting:
                    raise SystemExit(f"combinational loop through {current}")
                visiting.add(current)
                stack.append((current, True))
                for name, nets in pins.items():
                    if self.direction(master, name) == "input" and nets[0] not in values:
                        stack.append((nets[0], False))

        self.values = values
        self.visit = visit

    def observed(self):
        """Function value of every register, clock gate and macro input pin and of every output port."""
        points = {}
        for name, (master, pins) in self.instances.items():
            if not self.is_boundary(name):
                continue
            for pin, nets in pins.items():
                if self.direction(master, pin) != "input":
                    continue
                for bit, net in enumerate(nets):
                    self.visit(net)
                    suffix = f"[{len(nets) - 1 - bit}]" if len(nets) > 1 else ""
                    points[f"{name}/{pin}{suffix}"] = self.values[net]
        for bits in self.outputs.values():
            for bit in bits:
                self.visit(bit)
                points["port:" + bit] = self.values[bit]
        return points
