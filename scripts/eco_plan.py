"""Functional ECO plan from the release's and the patched RTL's netlists.

Every register, macro input and output port of both netlists is simulated on random values of the
registers' outputs, the macro outputs and the input ports. A register that is new, or whose inputs
compute another function, is a target. The plan lists each target's data cone from the patched netlist,
cut at register outputs, macro outputs and ports, and a register of the same clock and reset that the
layout stage can follow to the right tree. The layout stage reads the plan as Tcl.
"""
import argparse
import hashlib
import re
import sys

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


def tcl_list(items):
    return "{" + " ".join("{" + item + "}" for item in items) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--release", required=True, help="release netlist")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    release = Netlist(args.release, cells)
    patched = Netlist(args.patched, cells)
    release.simulate()
    patched.simulate()
    old_points = release.observed()
    new_points = patched.observed()

    report = []
    missing = sorted(point for point in old_points if point not in new_points)
    if missing:
        report.append(f"FAIL {len(missing)} observed points of the release are gone, first {missing[0]}")
    changed = sorted(point for point in new_points if point in old_points and new_points[point] != old_points[point])
    added = sorted(point for point in new_points if point not in old_points)

    new_registers = sorted({point.split("/")[0] for point in added if not point.startswith("port:")})
    changed_registers = sorted({point.split("/")[0] for point in changed if not point.startswith("port:")})
    for point in changed + added:
        if point.startswith("port:"):
            report.append(f"FAIL output {point[5:]} changes, and only register inputs are patched")
            continue
        instance, pin = point.rsplit("/", 1)
        if patched.instances[instance][0] not in cells:
            report.append(f"FAIL {point} changes, and only register inputs are patched")
        elif SEQUENTIAL.match(patched.instances[instance][0]) and not re.match(r"sg13g2_dfrbpq?_", patched.instances[instance][0]):
            report.append(f"FAIL {point} is on a {patched.instances[instance][0]}, which the plan does not patch")
    for point in changed:
        if point.startswith("port:"):
            continue
        pin = point.rsplit("/", 1)[1]
        if pin not in DATA_PINS:
            report.append(f"FAIL {point} of an existing register changes, and only data pins are patched")

    # CONES
    cone_cells = {}
    cone_order = []
    boundaries = {}
    skipped_buffers = 0

    def through_buffers(net):
        nonlocal skipped_buffers
        while patched.source_key(net) is None:
            instance, _, _ = patched.driver[net]
            master, pins = patched.instances[instance]
            if not BUFFERS.match(master):
                return net
            skipped_buffers += 1
            net = pins["A"][0]
        return net

    def reference(net):
        net = through_buffers(net)
        key = patched.source_key(net)
        if key is not None:
            boundaries[key] = boundaries.get(key, 0) + 1
            return key
        return "net:" + net

    def copy_cone(net):
        stack = [through_buffers(net)]
        while stack:
            current = stack.pop()
            if patched.source_key(current) is not None:
                continue
            instance, _, _ = patched.driver[current]
            if instance in cone_cells:
                continue
            master, pins = patched.instances[instance]
            connections = []
            for pin, nets in pins.items():
                if patched.direction(master, pin) == "output":
                    connections.append((pin, "net:" + nets[0]))
                else:
                    connections.append((pin, reference(nets[0])))
                    stack.append(through_buffers(nets[0]))
            cone_cells[instance] = (master, connections)
            cone_order.append(instance)

    tree_partners = {}
    for other in sorted(patched.instances):
        master, pins = patched.instances[other]
        if not SEQUENTIAL.match(master):
            continue
        for pin in TREE_PINS:
            if pin in pins:
                tree_partners.setdefault((pin, through_buffers(pins[pin][0])), []).append(other)

    registers = []
    for register in new_registers + changed_registers:
        master, pins = patched.instances[register]
        data = []
        for pin in sorted(DATA_PINS):
            net = pins[pin][0]
            copy_cone(net)
            data.append((pin, reference(net)))
        like = {}
        for pin in sorted(TREE_PINS):
            source = through_buffers(pins[pin][0])
            partners = tree_partners.get((pin, source), [])
            partners = [other for other in partners if other != register and other in release.instances]
            if not partners:
                report.append(f"FAIL no release register shares the {pin} source of {register}")
                continue
            like[pin] = partners[0]
        kind = "new" if register in new_registers else "changed"
        registers.append((register, kind, SCAN_TWIN.get(master, master), data, like))

    for key in sorted(boundaries):
        if key.startswith("reg:") or key.startswith("macro:"):
            instance = key[4:].split("/")[0] if key.startswith("reg:") else key[6:].split("/")[0]
            if instance not in release.instances and instance not in new_registers:
                report.append(f"FAIL cone input {key} is neither in the release nor a new register")

    # PLAN
    lines = ["# Generated by scripts/eco_plan.py from the release and patched netlists; do not edit."]
    lines.append("set eco_registers {")
    for register, kind, master, data, like in registers:
        lines.append("    " + tcl_list([register, kind, master,
                                        " ".join("{" + pin + " {" + ref + "}}" for pin, ref in data),
                                        " ".join("{" + pin + " {" + other + "}}" for pin, other in like.items())]))
    lines.append("}")
    lines.append("set eco_cells {")
    for instance in cone_order:
        master, connections = cone_cells[instance]
        lines.append("    " + tcl_list([instance, master, " ".join("{" + pin + " {" + ref + "}}" for pin, ref in connections)]))
    lines.append("}")
    open(args.plan, "w").write("\n".join(lines) + "\n")

    summary = [f"registers compared: {sum(1 for name in patched.instances if patched.is_boundary(name))}",
               f"observed points: {len(old_points)} in the release, {len(new_points)} patched",
               f"new registers: {len(new_registers)}",
               f"registers with changed inputs: {len(changed_registers)}"]
    summary += [f"  {point}" for point in changed]
    summary += [f"cone cells copied: {len(cone_cells)} (buffers passed through: {skipped_buffers})",
                f"cone inputs: {len(boundaries)}"]
    text = "\n".join(summary + report) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    if any(line.startswith("FAIL") for line in report):
        sys.exit(1)
    print("PASS eco plan")


if __name__ == "__main__":
    main()
