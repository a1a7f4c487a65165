#!/usr/bin/env python3
"""Write the STIL scan description of a design from its routed netlist."""

import argparse
import pathlib
import re
import sys

import layout_reader

CLOCKS = ("core_clk", "lane_a_clk", "lane_b_clk", "ring_clk")
RESETS = ("core_rst_n", "lane_a_rst_n", "lane_b_rst_n", "ring_rst_n")
LANE_BUSES = {"lane_a_clk": "lane_a_data", "lane_b_clk": "lane_b_data"}
TIMING = "scan_timing"
PERIOD_NS = 40
INPUT_NS = 0
LANE_DATA_NS = 0
STROBE_NS = 30
RISE_NS = 35
FALL_NS = 39

# Port budgets of shift and capture. The scan and control budgets count from the mean register clock
# arrival of the port's clock, the lane window from the lane clock edge at the pin.
INPUT_DELAY_MAX_NS = 16.0
OUTPUT_DELAY_MAX_NS = 16.0
LANE_WINDOW_NS = (1.75, 8.25)
RESET_BOUND_NS = 7.0

TOKEN = re.compile(r"/\*.*?\*/|//[^\n]*|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S",
                   re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


class DescriptionError(Exception):
    pass


# NETLIST
class Netlist:
    """One flat module: ports, cells and the driver and loads of every net bit."""

    def __init__(self, path, library):
        self.library = library
        self.top = None
        self.port_order = []           # port names as the header lists them
        self.port_bits = {}            # port name -> bit names, low bit first
        self.direction = {}            # port bit -> input or output
        self.cells = {}                # instance -> (master, {pin: net})
        self.driver = {}               # net -> (instance or PIN, pin)
        self.loads = {}                # net -> [(instance or PIN, pin)]
        self.ranges = {}
        tokens = [token for token in TOKEN.findall(pathlib.Path(path).read_text())
                  if not token.startswith(("//", "/*"))]
        self._parse(tokens)
        self._connect()

    @staticmethod
    def _name(token):
        if token.startswith("\\"):
            bare = token[1:]
            return bare if SIMPLE_NAME.match(bare) else token
        return token

    def _parse(self, tokens):
        position = 0

        def take(expected=None):
            nonlocal position
            if position >= len(tokens):
                raise DescriptionError("the netlist ends inside a statement")
            token = tokens[position]
            if expected is not None and token != expected:
                raise DescriptionError(f"netlist: expected '{expected}', found '{token}' at token {position}")
            position += 1
            return token

        def peek():
            return tokens[position] if position < len(tokens) else None

        def bit_range():
            take("[")
            high = int(take())
            low = high
            if peek() == ":":
                take(":")
                low = int(take())
            take("]")
            return high, low

        def net_reference():
            """Bits of one expression, most significant first."""
            token = take()
            if token == "{":
                bits = []
                while True:
                    bits.extend(net_reference())
                    if take() == "}":
                        return bits
            if re.match(r"^\d+'", token):
                width, value = token.split("'")
                digits = value.lstrip("sS")[1:].replace("_", "")
                base = {"b": 2, "h": 16, "d": 10, "o": 8}[value.lstrip("sS")[0].lower()]
                if re.search(r"[xXzZ]", digits):
                    raise DescriptionError(f"netlist: constant {token} holds unknown bits")
                number = int(digits, base)
                return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))]
            name = self._name(token)
            if peek() == "[":
                high, low = bit_range()
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [name]

        modules = 0
        while position < len(tokens):
            take("module")
            modules += 1
            if modules > 1:
                raise DescriptionError("the netlist holds more than one module, a flat netlist is expected")
            self.top = self._name(take())
            take("(")
            while True:
                self.port_order.append(self._name(take()))
                if take() == ")":
                    break
            take(";")
            while True:
                keyword = take()
                if keyword == "endmodule":
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    span = bit_range() if peek() == "[" else None
                    while True:
                        name = self._name(take())
                        if span:
                            self.ranges[name] = span
                        if keyword in ("input", "output"):
                            if span:
                                high, low = span
                                bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                            else:
                                bits = [name]
                            self.port_bits[name] = bits
                            for bit in bits:
                                self.direction[bit] = keyword
                        elif keyword == "inout":
                            raise DescriptionError(f"netlist: inout port {name} is not understood")
                        if take() == ";":
                            break
                    continue
                if keyword == "assign":
                    target = net_reference()
                    take("=")
                    source = net_reference()
                    take(";")
                    if len(target) != len(source):
                        raise DescriptionError(f"netlist: assign of {len(source)} bits to {len(target)}")
                    for index, (left, right) in enumerate(zip(target, source)):
                        self.cells[f"assign {left} {index}"] = ("assign", {"A": right, "X": left})
                    continue
                master = keyword
                if peek() == "#":
                    raise DescriptionError(f"netlist: parameters on cell {master} are not understood")
                instance = take()
                instance = instance[1:] if instance.startswith("\\") else instance
                if instance in self.cells:
                    raise DescriptionError(f"netlist: instance {instance} appears twice")
                take("(")
                pins = {}
                if peek() != ")":
                    while True:
                        take(".")
                        pin = take()
                        take("(")
                        bits = net_reference() if peek() != ")" else []
                        take(")")
                        if len(bits) == 1:
                            pins[pin] = bits[0]
                        else:
                            for offset, bit in enumerate(bits):
                                pins[f"{pin}[{len(bits) - 1 - offset}]"] = bit
                        if take() == ")":
                            break
                else:
                    take(")")
                take(";")
                self.cells[instance] = (master, pins)
        if self.top is None:
            raise DescriptionError("the netlist holds no module")

    def pin_direction(self, master, pin):
        if master == "assign":
            return "OUTPUT" if pin == "X" else "INPUT"
        if master not in self.library.masters:
            raise DescriptionError(f"cell {master} is in no LEF view")
        direction = self.library.masters[master].pins.get(pin)
        if direction is None:
            raise DescriptionError(f"cell {master} has no pin {pin}")
        return direction

    def _connect(self):
        for bit, direction in self.direction.items():
            if direction == "input":
                self.driver[bit] = ("PIN", bit)
            else:
                self.loads.setdefault(bit, []).append(("PIN", bit))
        for instance, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                if self.pin_direction(master, pin) == "OUTPUT":
                    if net in self.driver:
                        raise DescriptionError(f"net {net} has two drivers, {self.driver[net][0]} and {instance}")
                    self.driver[net] = (instance, pin)
                else:
                    self.loads.setdefault(net, []).append((instance, pin))

    def master(self, instance):
        return self.cells[instance][0]

    def net(self, instance, pin):
        return self.cells[instance][1].get(pin)

    def output_net(self, instance):
        master, pins = self.cells[instance]
        for pin, net in pins.items():
            if self.pin_direction(master, pin) == "OUTPUT":
                return net
        return None


# CELL KINDS
def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_flop(master):
    return re.match(r"^sg13g2_s?df", master) is not None


def is_repeater(master):
    return master == "assign" or re.match(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", master) is not None


def is_inverter(master):
    return re.match(r"^sg13g2_(inv|clkinv)", master) is not None


def is_clock_gate(master):
    return re.match(r"^sg13g2_s?lgcp", master) is not None


def tie_level(master):
    return {"sg13g2_tielo": 0, "sg13g2_tiehi": 1}.get(master)


def chain_clocks(chains, core_chains):
    if chains != core_chains + 3:
        raise DescriptionError(f"{chains} chains with {core_chains} on core_clk: one chain each is expected "
                               "for lane_a_clk, lane_b_clk and ring_clk")
    return ["core_clk"] * core_chains + ["lane_a_clk", "lane_b_clk", "ring_clk"]


# TRACING
def scan_source(netlist, net, sink):
    """The port, flop or tie behind a scan data net, through repeaters, with the inversion on the way."""
    inverted = False
    for _ in range(256):
        if net is None or net not in netlist.driver:
            raise DescriptionError(f"the scan path into {sink} has no driver")
        instance, pin = netlist.driver[net]
        if instance == "PIN":
            return "port", pin, inverted
        master = netlist.master(instance)
        if tie_level(master) is not None:
            return "tie", instance, inverted
        if is_scan_flop(master) and pin == "Q":
            return "flop", instance, inverted
        if not is_repeater(master):
            raise DescriptionError(f"unknown cell {instance} ({master}, pin {pin}) on the scan path into {sink}")
        inverted ^= is_inverter(master)
        net = netlist.net(instance, "A")
    raise DescriptionError(f"the scan path into {sink} passes more than 256 repeaters")


def clock_port(netlist, instance):
    """The clock port behind a flop's CLK pin, through the clock tree and its gates."""
    net = netlist.net(instance, "CLK")
    for _ in range(64):
        if net is None or net not in netlist.driver:
            return None
        driver, pin = netlist.driver[net]
        if driver == "PIN":
            return pin
        master = netlist.master(driver)
        if tie_level(master) is not None:
            return f"tie-{'high' if tie_level(master) else 'low'}"
        if is_inverter(master):
            raise DescriptionError(f"the clock of {instance} is inverted by {driver} ({master})")
        if is_repeater(master):
            net = netlist.net(driver, "A")
        elif is_clock_gate(master):
            net = netlist.net(driver, "CLK")
        else:
            raise DescriptionError(f"unknown cell {driver} ({master}) on the clock of {instance}")
    return None


def local_name(name, prefix):
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


def trace_chains(netlist, chains, core_chains, prefix):
    clocks = chain_clocks(chains, core_chains)
    scan_ins = netlist.port_bits.get("scan_in", [])
    scan_outs = netlist.port_bits.get("scan_out", [])
    if len(scan_ins) != chains or len(scan_outs) != chains:
        raise DescriptionError(f"{len(scan_ins)} scan_in and {len(scan_outs)} scan_out bits, the design has "
                               f"{chains} chains")

    # Every scan input and scan output is traced back to its source, which then must feed exactly one of them.
    successors = {}
    tied = []
    flops = [instance for instance, (master, _) in netlist.cells.items() if is_scan_flop(master)]
    for instance in flops:
        kind, source, inverted = scan_source(netlist, netlist.net(instance, "SCD"), instance)
        if kind == "tie":
            tied.append(instance)
            continue
        successors.setdefault((kind, source), []).append((instance, inverted))
    for port in scan_outs:
        kind, source, inverted = scan_source(netlist, port, port)
        successors.setdefault((kind, source), []).append((port, inverted))
    for (kind, source), sinks in successors.items():
        if kind == "port" and not source.startswith("scan_in["):
            raise DescriptionError(f"port {source} feeds the scan path of {sinks[0][0]}")
        if len(sinks) > 1:
            names = ", ".join(sink for sink, _ in sinks[:3])
            raise DescriptionError(f"{source} feeds {len(sinks)} scan inputs or outputs ({names})")

    # Spare flops with a tied scan input take no part in scan.
    for instance in tied:
        if not local_name(instance, prefix).startswith("spare_"):
            raise DescriptionError(f"{instance} has a tied scan input but is no spare flop")

    traced = []
    placed = set()
    for chain in range(chains):
        port = f"scan_in[{chain}]"
        cells = []
        inverted = False
        current = ("port", port)
        while True:
            sinks = successors.get(current)
            if not sinks:
                raise DescriptionError(f"chain {chain}: {current[1]} feeds no scan input or output "
                                       f"after {len(cells)} flops")
            sink, flip = sinks[0]
            inverted ^= flip
            if sink in netlist.direction:
                end = sink
                break
            if sink in placed:
                raise DescriptionError(f"chain {chain} loops back to {sink}")
            placed.add(sink)
            cells.append((sink, inverted))
            current = ("flop", sink)
        if end != f"scan_out[{chain}]":
            raise DescriptionError(f"chain {chain} from {port} ends at {end}, expected scan_out[{chain}]")
        if not cells:
            raise DescriptionError(f"chain {chain} holds no flop")
        for instance, _ in cells:
            clock = clock_port(netlist, instance)
            if clock != clocks[chain]:
                raise DescriptionError(f"chain {chain}: {instance} is clocked from {clock}, expected {clocks[chain]}")
            if prefix and not instance.startswith(prefix):
                raise DescriptionError(f"chain {chain}: {instance} lies outside {prefix}")
        traced.append({"chain": chain, "scan_in": port, "scan_out": end, "clock": clocks[chain],
                       "inverting": inverted, "cells": cells})

    for instance, (master, _) in netlist.cells.items():
        if re.match(r"^sg13g2_(df|dl[hl])", master):
            raise DescriptionError(f"{instance} ({master}) is not a scan flop")

    unplaced = [instance for instance in flops if instance not in placed and instance not in tied]
    if unplaced:
        # A flop whose scan input is fed yet which no chain reaches sits in a loop of its own.
        raise DescriptionError(f"{len(unplaced)} scan flops lie on no chain, among them {unplaced[0]}")
    return traced, len(tied)


def lane_capture_flops(netlist):
    """The flops that take each lane data bit at their D pin, through buffers only, by lane clock."""
    lanes = {}
    for clock, bus in LANE_BUSES.items():
        bits = netlist.port_bits.get(bus)
        if not bits:
            raise DescriptionError(f"the netlist has no port {bus}")
        lanes[clock] = (bus, capture_flops(netlist, bits))
    width = len(netlist.port_bits[LANE_BUSES["lane_a_clk"]])
    flops = [flop for _, found in lanes.values() for flop in found]
    if len(flops) != len(set(flops)):
        raise DescriptionError("a lane capture flop takes two lane data bits")
    if len(flops) != 2 * width:
        counts = ", ".join(f"{len(found)} on {bus}" for bus, found in lanes.values())
        raise DescriptionError(f"{len(flops)} lane capture flops ({counts}), expected twice the lane width of {width}")
    return lanes


def capture_flops(netlist, bits):
    found = []
    for bit in bits:
        pending = [bit]
        seen = set()
        reached = []
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for instance, pin in netlist.loads.get(net, []):
                if instance == "PIN":
                    continue
                master = netlist.master(instance)
                if is_flop(master) and pin == "D":
                    reached.append(instance)
                elif is_repeater(master) and pin == "A":
                    pending.append(netlist.output_net(instance))
        if not reached:
            raise DescriptionError(f"{bit} reaches the D pin of no flop through buffers")
        found.extend(sorted(reached))
    return found


# CLOCK ARRIVALS
ARRIVAL_ROW = re.compile(r"^(?P<name>\S+)\s+(?P<scene>\S+)\s+(?P<sinks>\d+)\s+(?P<low>-?\d+\.\d+)\s+"
                         r"(?P<high>-?\d+\.\d+)\s+(?P<mean>-?\d+\.\d+)\s+(?P<rest>\S.*)$")


def register_arrivals(path, corner):
    """Mean register clock arrival of each clock, the worst over the report's scenes of one corner."""
    if not path.exists():
        raise DescriptionError(f"clock report {path} not found")
    lines = path.read_text().splitlines()
    if len(lines) < 2 or not lines[0].startswith("Clock insertion and skew") \
            or lines[1].split() != ["clock", "scene", "sinks", "min", "max", "mean", "skew"]:
        raise DescriptionError(f"{path} does not start with the clock insertion table")
    pick = max if corner == "slow" else min
    means = {}
    rows = {}
    clock = None
    for number, line in enumerate(lines[2:], 3):
        if not line.strip():
            break
        match = ARRIVAL_ROW.match(line)
        if not match:
            raise DescriptionError(f"{path} line {number} not understood: {line.strip()}")
        name, scene = match["name"], match["scene"]
        if not scene.endswith(f"_{corner}"):
            raise DescriptionError(f"{path} line {number} is of scene {scene}, not of the {corner} corner")
        if name in CLOCKS:
            clock = (name, scene)
            rows[clock] = {"clock": float(match["mean"])}
        elif name in ("registers", "SRAM") and clock is not None and clock[1] == scene:
            rows[clock][name] = float(match["mean"])
        else:
            raise DescriptionError(f"{path} line {number} names {name} in scene {scene} under no clock")
    else:
        raise DescriptionError(f"{path} ends inside the clock insertion table")
    scenes = sorted({scene for _, scene in rows})
    if not scenes:
        raise DescriptionError(f"{path} holds no clock row")
    for scene in scenes:
        for name in CLOCKS:
            row = rows.get((name, scene))
            if row is None:
                raise DescriptionError(f"{path} has no row of {name} in scene {scene}")
            # The SRAM clock pins are no registers, so core_clk is read from its register row.
            if (name == "core_clk" or "SRAM" in row) and "registers" not in row:
                raise DescriptionError(f"{path} gives {name} in scene {scene} no register row")
            mean = row.get("registers", row["clock"])
            means[name] = pick(means.get(name, mean), mean)
    return means, scenes


def waveform_windows(slow, fast):
    """Each clock's windows after the pin edge of the pulse before, and the rules that the waveform breaks."""
    edge = RISE_NS - PERIOD_NS
    changed = INPUT_NS - edge
    strobed = STROBE_NS - edge
    lane_changed = LANE_DATA_NS - edge
    windows = []
    problems = []
    for clock in CLOCKS:
        earliest = slow[clock]
        latest = INPUT_DELAY_MAX_NS + fast[clock]
        strobe_earliest = PERIOD_NS - OUTPUT_DELAY_MAX_NS + slow[clock]
        windows.append((clock, slow[clock], fast[clock], earliest, latest, strobe_earliest))
        if changed < earliest:
            problems.append(f"{clock}: inputs change {changed:.3f} ns after the pin edge, before the slow corner's "
                            f"mean register arrival of {earliest:.3f} ns")
        if changed > latest:
            problems.append(f"{clock}: inputs change {changed:.3f} ns after the pin edge, later than "
                            f"{latest:.3f} ns ({INPUT_DELAY_MAX_NS:g} ns plus the fast corner's mean register arrival)")
        if strobed < strobe_earliest:
            problems.append(f"{clock}: outputs are strobed {strobed:.3f} ns after the pin edge, before "
                            f"{strobe_earliest:.3f} ns ({PERIOD_NS - OUTPUT_DELAY_MAX_NS:g} ns plus the slow "
                            "corner's mean register arrival)")
    if not LANE_WINDOW_NS[0] <= lane_changed <= LANE_WINDOW_NS[1]:
        problems.append(f"the lane data change {lane_changed:.3f} ns after the lane clock edge, outside "
                        f"{LANE_WINDOW_NS[0]} to {LANE_WINDOW_NS[1]} ns")
    if not 0 <= INPUT_NS < STROBE_NS < RISE_NS < FALL_NS < PERIOD_NS or not 0 <= LANE_DATA_NS < RISE_NS:
        problems.append(f"the events (inputs {INPUT_NS}, lane data {LANE_DATA_NS}, strobe {STROBE_NS}, pulse "
                        f"{RISE_NS} to {FALL_NS} ns) are not in the order inputs, strobe, pulse within {PERIOD_NS} ns")
    if RISE_NS - INPUT_NS < RESET_BOUND_NS:
        problems.append(f"the reset pins change {RISE_NS - INPUT_NS} ns before the pulse, within their "
                        f"{RESET_BOUND_NS} ns bound")
    return windows, problems


# STIL
def quoted(name):
    if '"' in name:
        raise DescriptionError(f"name {name} holds a double quote")
    return f'"{name}"'


def group(names):
    return "'" + " + ".join(quoted(name) for name in names) + "'"


def annotation(text, indent):
    words = text.split()
    lines = []
    line = ""
    for word in words:
        if line and len(line) + len(word) + 1 > 100:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    lines.append(line)
    pad = " " * indent
    return [f"{pad}Ann {{*"] + [f"{pad}  {line}" for line in lines] + [f"{pad}*}}"]


def verbatim(lines, indent):
    pad = " " * indent
    return [f"{pad}Ann {{*"] + [f"{pad}  {line}" for line in lines] + [f"{pad}*}}"]


def write_stil(netlist, design, chains, lanes, spares, source, windows, arrival_source):
    inputs = [bit for port in netlist.port_order for bit in netlist.port_bits[port]
              if netlist.direction[bit] == "input"]
    outputs = [bit for port in netlist.port_order for bit in netlist.port_bits[port]
               if netlist.direction[bit] == "output"]
    for name in CLOCKS + RESETS + ("scan_en", "test_mode", "m_axis_tready"):
        if name not in inputs:
            raise DescriptionError(f"the netlist has no input {name}")
    scan_ins = netlist.port_bits["scan_in"]
    scan_outs = netlist.port_bits["scan_out"]
    lane_data = [bit for bus, _ in lanes.values() for bit in netlist.port_bits[bus]]
    held = set(CLOCKS + RESETS + ("scan_en", "test_mode")) | set(scan_ins)
    capture_inputs = [bit for bit in inputs if bit not in held]
    edge_inputs = [bit for bit in inputs if bit not in CLOCKS and bit not in lane_data]
    other_outputs = [bit for bit in outputs if bit not in scan_outs]

    lines = ["STIL 1.0;", ""]

    # HEADER
    lines += ["Header {", f'  Title "{design} scan description";', f"  Source {quoted(source)};"]
    lines += annotation(
        f"Every flop of {design} is a scan flop. The {len(chains)} chains follow the clock domains without "
        "lockup latches and were traced in the routed netlist, hold buffers included. "
        f"{spares} spare flops have their scan input, scan enable and clock tied and are on no chain. "
        f"Instance names are those of the routed netlist. The {sum(len(flops) for _, flops in lanes.values())} "
        "lane capture flops are listed in the capture procedures of the two lane clocks.", 2)
    lines += ["}", ""]

    # SIGNALS
    lines.append("Signals {")
    for bit in inputs:
        lines.append(f"  {quoted(bit)} In" + (" { ScanIn; }" if bit in scan_ins else ";"))
    for bit in outputs:
        lines.append(f"  {quoted(bit)} Out" + (" { ScanOut; }" if bit in scan_outs else ";"))
    lines += ["}", ""]

    lines += ["SignalGroups {",
              f'  "_clocks" = {group(CLOCKS)};',
              f'  "_resets" = {group(RESETS)};',
              f'  "_si" = {group(scan_ins)} {{ ScanIn; }}',
              f'  "_so" = {group(scan_outs)} {{ ScanOut; }}',
              f'  "_lane_data" = {group(lane_data)};',
              f'  "_edge_inputs" = {group(edge_inputs)};',
              f'  "_outputs" = {group(outputs)};',
              f'  "_pi" = {group(capture_inputs)};',
              f'  "_po" = {group(other_outputs)};',
              "}", ""]

    # SCAN STRUCTURES
    lines.append("ScanStructures {")
    lines += annotation(
        "ScanCells run from scan_in to scan_out. A cell preceded by ! holds the complement of the bit "
        "applied at scan_in, because the path from scan_in to that cell inverts.", 2)
    for chain in chains:
        lines += [f'  ScanChain "chain_{chain["chain"]}" {{',
                  f"    ScanLength {len(chain['cells'])};",
                  f"    ScanIn {quoted(chain['scan_in'])};",
                  f"    ScanOut {quoted(chain['scan_out'])};",
                  f"    ScanMasterClock {quoted(chain['clock'])};",
                  f"    ScanInversion {1 if chain['inverting'] else 0};",
                  "    ScanCells"]
        lines += [f"      {'! ' if inverted else ''}{quoted(cell)}" for cell, inverted in chain["cells"]]
        lines += ["    ;", "  }"]
    lines += ["}", ""]

    # TIMING
    edge = RISE_NS - PERIOD_NS
    lines += ["Timing {", f'  WaveformTable "{TIMING}" {{', f"    Period '{PERIOD_NS}ns';"]
    lines += annotation(
        f"Every clock pulses high from {RISE_NS} ns to {FALL_NS} ns, late in the vector. The inputs change at "
        f"{INPUT_NS} ns and the outputs are strobed at {STROBE_NS} ns, so each pulse takes the inputs of its own "
        "vector and each strobe sees the state left by the pulse of the vector before. From the pin edge of that "
        f"pulse ({edge} ns) the inputs change at {INPUT_NS - edge} ns and the strobe comes at {STROBE_NS - edge} ns. "
        "The scan and control budgets of shift and capture count from the mean register clock arrival of the "
        "port's clock. An input must therefore change after the pin edge no earlier than the slow corner's mean "
        f"arrival and no later than {INPUT_DELAY_MAX_NS:g} ns plus the fast corner's, and a strobe must come no "
        f"earlier than {PERIOD_NS - OUTPUT_DELAY_MAX_NS:g} ns plus the slow corner's mean arrival. The lane data are "
        f"timed at the pin and change at {LANE_DATA_NS} ns, {LANE_DATA_NS - edge} ns after their lane clock edge and "
        f"inside the window of {LANE_WINDOW_NS[0]} ns to {LANE_WINDOW_NS[1]} ns. The reset pins change "
        f"{RISE_NS - INPUT_NS} ns before the pulse, more than their bound of {RESET_BOUND_NS} ns.", 4)
    table = ["Mean register clock arrivals of the routed design (core_clk without its SRAM clock pins) and the",
             "windows after the pin edge, in ns. The arrivals are the latest over the slow scenes and the earliest",
             "over the fast scenes:"]
    table += [f"  {corner}: {name}, scenes {', '.join(scenes)}" for corner, name, scenes in arrival_source]
    table.append(f"{'clock':<12} {'slow':>6} {'fast':>6} {'inputs from':>12} {'to':>7} {'strobe from':>12}")
    table += [f"{clock:<12} {slow:>6.3f} {fast:>6.3f} {earliest:>12.3f} {latest:>7.3f} {strobe:>12.3f}"
              for clock, slow, fast, earliest, latest, strobe in windows]
    table.append(f"The inputs change at {INPUT_NS - edge:.3f}, the outputs are strobed at {STROBE_NS - edge:.3f} "
                 f"and the lane data change at {LANE_DATA_NS - edge:.3f}.")
    lines += verbatim(table, 4)
    lines += ["    Waveforms {",
              f"      \"_clocks\" {{ 0 {{ '0ns' D; }} P {{ '{RISE_NS}ns' U; '{FALL_NS}ns' D; }} }}",
              f"      \"_edge_inputs\" {{ 01N {{ '{INPUT_NS}ns' D/U/N; }} }}",
              f"      \"_lane_data\" {{ 01N {{ '{LANE_DATA_NS}ns' D/U/N; }} }}",
              f"      \"_outputs\" {{ LHX {{ '0ns' X; '{STROBE_NS}ns' L/H/X; }} }}",
              "    }", "  }", "}", ""]

    def assign(name, width, value):
        return f"{quoted(name)}={value * width};"

    stopped = f'"_clocks"={"0" * len(CLOCKS)};'
    pulsed = f'"_clocks"={"P" * len(CLOCKS)};'
    quiet_outputs = assign("_outputs", len(outputs), "X")
    test_settings = (f'"test_mode"=1; "_resets"={"1" * len(RESETS)}; {stopped} "m_axis_tready"=0; '
                     f"{quiet_outputs}")

    # MODES
    lines.append("MacroDefs {")
    lines += ['  "func_settings" {']
    lines += annotation("Functional mode: test_mode and scan_en are held low and the clocks run at their "
                        "functional rates.", 4)
    lines += ['    C { "test_mode"=0; "scan_en"=0; }', "  }"]
    lines += ['  "test_setup" {', f'    W "{TIMING}";',
              f"    V {{ {test_settings} \"scan_en\"=0; {assign('_si', len(scan_ins), '0')} "
              f"{assign('_pi', len(capture_inputs), '0')} }}",
              "    V { }", "  }", "}", ""]

    lines.append("Procedures {")
    lines += annotation(
        "scan_en changes only in a vector of its own with every clock stopped, and a whole stopped vector "
        "stands before and after that change, so its tree settles before the next edge in any domain. The four "
        "clocks are asynchronous, so each capture procedure pulses one clock domain alone.", 2)
    lines.append('  "load_unload" {')
    lines += annotation(
        "Shift mode: test_mode and scan_en high, the four reset pins high, m_axis_tready low, and every clock "
        f"pulsed with a period of {PERIOD_NS} ns (25 MHz) from its own pin. A chain of n cells takes n Shift "
        "vectors. Shift vector k applies scan_in bit k and strobes scan_out bit k, both before its own pulse, so "
        "the first strobe reads the cell next to scan_out before any edge and the last pulse takes the final bit. "
        "No data vector comes before the Shift vectors and no pulse after them. The first bit applied ends in the "
        "cell next to scan_out, and a shorter chain takes its padding at the start of its data.", 4)
    lines += [f'    W "{TIMING}";', f"    C {{ {test_settings} }}",
              "    V { }", '    V { "scan_en"=1; }', "    V { }",
              f"    Shift {{ V {{ {assign('_si', len(scan_ins), '#')} {assign('_so', len(scan_outs), '#')} "
              f"{pulsed} }} }}",
              "  }"]
    for clock in CLOCKS:
        lines.append(f'  "capture_{clock}" {{')
        lines += annotation(
            f"Capture mode: test_mode high, scan_en low, the reset pins high and {clock} alone pulsed once with "
            f"the {PERIOD_NS} ns waveform. The vector before the pulse applies the inputs and strobes the outputs.", 4)
        if clock in lanes:
            bus, flops = lanes[clock]
            lines += annotation(
                f"No TDC launches {bus} in capture. The SoC must hold {bus} still (TDC idle) or drive it from the "
                f"tester inside the source-synchronous window around the tester's {clock} edge. Otherwise the "
                f"following {len(flops)} capture flops are masked: " + " ".join(flops) + ".", 4)
        lines += [f'    W "{TIMING}";', f'    C {{ {test_settings} "scan_en"=1; }}',
                  "    V { }", '    V { "scan_en"=0; }', "    V { }",
                  f"    V {{ {assign('_pi', len(capture_inputs), '#')} {assign('_po', len(other_outputs), '#')} }}",
                  f"    V {{ {quoted(clock)}=P; {assign('_po', len(other_outputs), 'X')} }}",
                  f"    V {{ {quoted(clock)}=0; }}",
                  "  }"]
    lines += ["}", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=pathlib.Path)
    parser.add_argument("--design", required=True, help="top module of the netlist")
    parser.add_argument("--hier-prefix", default="", help="prefix of the core's instance names, such as u_core.")
    parser.add_argument("--chains", required=True, type=int)
    parser.add_argument("--core-chains", required=True, type=int)
    parser.add_argument("--clocks-slow", required=True, type=pathlib.Path,
                        help="clock insertion report of the routed design at the slow corner")
    parser.add_argument("--clocks-fast", required=True, type=pathlib.Path,
                        help="clock insertion report of the routed design at the fast corner")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    # WAVEFORM AGAINST THE ROUTED CLOCKS
    try:
        slow, slow_scenes = register_arrivals(args.clocks_slow, "slow")
        fast, fast_scenes = register_arrivals(args.clocks_fast, "fast")
    except (DescriptionError, OSError, ValueError) as error:
        print(f"  {error}")
        print("FAIL scan description: the clock arrivals of the routed design could not be read")
        return 1
    windows, problems = waveform_windows(slow, fast)
    for clock, slow_mean, fast_mean, earliest, latest, strobe in windows:
        print(f"  {clock}: mean register arrival {slow_mean:.3f} ns slow, {fast_mean:.3f} ns fast; inputs "
              f"{earliest:.3f} to {latest:.3f} ns and strobe from {strobe:.3f} ns after the pin edge")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL scan description: the waveform breaks the port budgets of the routed design, "
              f"{args.out} not written")
        return 1
    arrival_source = [("slow", args.clocks_slow.name, slow_scenes), ("fast", args.clocks_fast.name, fast_scenes)]

    try:
        library = layout_reader.Library(layout_reader.DEFAULT_LEFS)
        if not args.netlist.exists():
            raise DescriptionError(f"{args.netlist} not found")
        netlist = Netlist(args.netlist, library)
        if netlist.top != args.design:
            raise DescriptionError(f"the netlist's module is {netlist.top}, expected {args.design}")
        chains, spares = trace_chains(netlist, args.chains, args.core_chains, args.hier_prefix)
        lanes = lane_capture_flops(netlist)
        text = write_stil(netlist, args.design, chains, lanes, spares, args.netlist.name, windows, arrival_source)
    except (DescriptionError, layout_reader.LayoutError, OSError, ValueError) as error:
        print(f"  {error}")
        print(f"FAIL scan description: {args.netlist} could not be described")
        return 1

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(text)
    lengths = " ".join(str(len(chain["cells"])) for chain in chains)
    inverting = sum(1 for chain in chains if chain["inverting"])
    print(f"PASS scan description: {args.out}, {len(chains)} chains of {lengths} flops, {inverting} inverting, "
          f"{spares} tied spare flops, {sum(len(flops) for _, flops in lanes.values())} lane capture flops, "
          f"inputs at {INPUT_NS} ns, strobe at {STROBE_NS} ns, pulse {RISE_NS} to {FALL_NS} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
