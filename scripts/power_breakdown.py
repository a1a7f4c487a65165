#!/usr/bin/env python3
"""Power of a routed layout by class and by unit, from sign-off's power table per instance."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from layout_reader import DEFAULT_LEFS, Layout, LayoutError, Library  # noqa: E402

CLASSES = ("clock", "registers", "logic", "macros")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
REGISTER_CELL = re.compile(r"^sg13g2_(s?df|dl[hl])")
CLOCK_GATE_CELL = re.compile(r"^sg13g2_(slgcp|lgcp)")
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "B_CLK"}
TOLERANCE = 0.001


class BreakdownError(Exception):
    pass


def read_power(path):
    power = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != list(COLUMNS):
            raise BreakdownError(f"{path}: columns {header}, not {list(COLUMNS)}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise BreakdownError(f"{path}:{number}: {len(fields)} fields")
            try:
                power[fields[0]] = (fields[1], float(fields[5]))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: total_w {fields[5]!r} is not a number")
    if not power:
        raise BreakdownError(f"{path} has no instances")
    return power


# The instance of the block under a wrapper, such as the 80-pixel derivative's u_core, is no unit.
HIER_PREFIX = ""


def unit_of(name):
    if name.startswith("spare_"):
        return "spares"
    if HIER_PREFIX and name.startswith(HIER_PREFIX):
        name = name[len(HIER_PREFIX):]
    if "." not in name:
        return None
    return name.split(".")[0]


# CONNECTIVITY

class Netlist:
    def __init__(self, layout):
        self.layout = layout
        self.driver = {}                                  # net -> (component, pin)
        self.sinks = collections.defaultdict(list)        # net -> [(component, pin)]
        self.outputs = collections.defaultdict(list)      # component -> [net]
        self.inputs = collections.defaultdict(list)       # component -> [(pin, net)]
        for net, connections in layout.nets.items():
            for component, pin in connections:
                direction = layout.direction(component, pin)
                if component == "PIN":
                    if direction == "OUTPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                if direction == "OUTPUT":
                    self.driver[net] = (component, pin)
                    self.outputs[component].append(net)
                else:
                    self.sinks[net].append((component, pin))
                    self.inputs[component].append((pin, net))

    def master(self, component):
        return self.layout.components[component].master


def classify(netlist):
    """Class of every component: registers, macros, clock (every cell that drives a clock net) and logic.
    Clock nets are found by walking up from every register, clock gate and SRAM clock pin."""
    library = netlist.layout.library
    kinds = {}
    for name, component in netlist.layout.components.items():
        master = library.masters[component.master]
        if master.is_block:
            kinds[name] = "macros"
        elif REGISTER_CELL.match(component.master):
            kinds[name] = "registers"
        else:
            kinds[name] = "logic"

    stack = []
    for name, kind in kinds.items():
        if kind in ("registers", "macros"):
            stack += [net for pin, net in netlist.inputs[name] if pin in CLOCK_PINS]
        elif CLOCK_GATE_CELL.match(netlist.master(name)):
            stack += [net for pin, net in netlist.inputs[name] if pin == "CLK"]
    clock_nets = set()
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        component, _ = netlist.driver.get(net, ("PIN", None))
        if component == "PIN" or kinds[component] in ("registers", "macros"):
            continue
        kinds[component] = "clock"
        if CLOCK_GATE_CELL.match(netlist.master(component)):
            stack += [net for pin, net in netlist.inputs[component] if pin == "CLK"]
        else:
            stack += [net for _, net in netlist.inputs[component]]
    return kinds, clock_nets


# ATTRIBUTION

def attribute_logic(netlist, kinds, name):
    """Unit of the first register, clock gate or SRAM that the cell's outputs reach through logic."""
    seen = {name}
    frontier = [name]
    while frontier:
        reached = []
        following = []
        for component in frontier:
            for net in netlist.outputs[component]:
                for sink, pin in netlist.sinks[net]:
                    if sink in seen:
                        continue
                    seen.add(sink)
                    if kinds[sink] in ("registers", "macros") or CLOCK_GATE_CELL.match(netlist.master(sink)):
                        if unit_of(sink):
                            reached.append(sink)
                    elif kinds[sink] == "logic":
                        following.append(sink)
        if reached:
            return unit_of(sorted(reached)[0])
        frontier = following
    return "unattributed"


def attribute_clock(netlist, kinds, name):
    """Unit that holds the majority of the registers below a clock cell, else the clock trunk."""
    units = collections.Counter()
    seen = {name}
    stack = [name]
    while stack:
        component = stack.pop()
        for net in netlist.outputs[component]:
            for sink, pin in netlist.sinks[net]:
                if sink in seen:
                    continue
                seen.add(sink)
                if kinds[sink] == "clock":
                    stack.append(sink)
                elif kinds[sink] == "registers" and pin in CLOCK_PINS:
                    units[unit_of(sink) or "unattributed"] += 1
    if units:
        unit, count = units.most_common(1)[0]
        if count * 2 > sum(units.values()):
            return unit
    return "clock trunk"


# TABLE

def unit_order(unit):
    if unit.startswith("g_bank["):
        return (1, int(re.search(r"\d+", unit).group()), unit)
    if unit in ("spares", "clock trunk", "unattributed"):
        return (3, ("spares", "clock trunk", "unattributed").index(unit), unit)
    return (2, 0, unit)


def breakdown(power, netlist):
    kinds, clock_nets = classify(netlist)
    missing = sorted(set(power) - set(netlist.layout.components))
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the power table are not in the DEF, first {missing[:3]}")
    table = collections.defaultdict(lambda: dict.fromkeys(CLASSES, 0.0))
    registers = collections.Counter()
    for name, (cell, total) in power.items():
        kind = kinds[name]
        if kind == "clock":
            unit = unit_of(name) or attribute_clock(netlist, kinds, name)
        elif kind in ("registers", "macros"):
            unit = unit_of(name) or attribute_logic(netlist, kinds, name)
        else:
            unit = unit_of(name) or (attribute_logic(netlist, kinds, name) if total > 0 else "unattributed")
        table[unit][kind] += total
        if kind == "registers":
            registers[unit] += 1
    return table, registers, len(clock_nets)


def write_tables(table, registers, power_sum, text_path, tsv_path):
    units = sorted(table, key=unit_order)
    banks = [unit for unit in units if unit.startswith("g_bank[")]
    rows = []
    if banks:
        rows.append(("banks (all)", {kind: sum(table[unit][kind] for unit in banks) for kind in CLASSES},
                     sum(registers[unit] for unit in banks)))
    rows += [(unit if not unit.startswith("g_bank[") else "  " + unit, table[unit], registers[unit]) for unit in units]
    totals = {kind: sum(table[unit][kind] for unit in units) for kind in CLASSES}
    grand = sum(totals.values())
    if abs(grand - power_sum) > TOLERANCE * abs(power_sum):
        raise BreakdownError(f"table total {grand * 1e3:.3f} mW differs from the power table's "
                             f"{power_sum * 1e3:.3f} mW by more than {TOLERANCE * 100:.1f} %")

    width = max(len(name) for name, _, _ in rows + [("total", None, 0)])
    header = f"{'unit':{width}s} " + " ".join(f"{kind:>10s}" for kind in CLASSES) + f" {'total':>10s} {'share':>6s} {'flops':>6s}"
    lines = ["Power by class and unit, mW", "", header, "-" * len(header)]
    for name, values, count in rows:
        total = sum(values.values())
        if name.startswith("  ") or name == "banks (all)" or total or count:
            lines.append(f"{name:{width}s} " + " ".join(f"{values[kind] * 1e3:10.3f}" for kind in CLASSES)
                         + f" {total * 1e3:10.3f} {total / grand * 100:5.1f}% {count:6d}")
    lines.append("-" * len(header))
    lines.append(f"{'total':{width}s} " + " ".join(f"{totals[kind] * 1e3:10.3f}" for kind in CLASSES)
                 + f" {grand * 1e3:10.3f} {100.0:5.1f}% {sum(registers.values()):6d}")
    lines.append("")
    lines.append(f"Sum of the power table: {power_sum * 1e3:.3f} mW")
    text = "\n".join(lines) + "\n"
    pathlib.Path(text_path).write_text(text)

    with open(tsv_path, "w") as tsv:
        tsv.write("unit\t" + "\t".join(f"{kind}_mw" for kind in CLASSES) + "\ttotal_mw\tregisters\n")
        for name, values, count in rows:
            tsv.write(f"{name.strip()}\t" + "\t".join(f"{values[kind] * 1e3:.6f}" for kind in CLASSES)
                      + f"\t{sum(values.values()) * 1e3:.6f}\t{count}\n")
        tsv.write("total\t" + "\t".join(f"{totals[kind] * 1e3:.6f}" for kind in CLASSES)
                  + f"\t{grand * 1e3:.6f}\t{sum(registers.values())}\n")
    return text


# GATED GROUPS

def gate_table(power, netlist, kinds, path):
    """Each clock gate with the clock cells below it, the registers it clocks and their power."""
    rows = []
    for name in sorted(netlist.layout.components):
        if kinds[name] != "clock" or not CLOCK_GATE_CELL.match(netlist.master(name)):
            continue
        clock = power.get(name, ("", 0.0))[1]
        registers = 0.0
        flops = 0
        cells = 1
        seen = {name}
        stack = [name]
        while stack:
            component = stack.pop()
            for net in netlist.outputs[component]:
                for sink, pin in netlist.sinks[net]:
                    if sink in seen:
                        continue
                    seen.add(sink)
                    if kinds[sink] == "clock" and not CLOCK_GATE_CELL.match(netlist.master(sink)):
                        stack.append(sink)
                        clock += power.get(sink, ("", 0.0))[1]
                        cells += 1
                    elif kinds[sink] == "registers" and pin in CLOCK_PINS:
                        registers += power.get(sink, ("", 0.0))[1]
                        flops += 1
        rows.append((name, flops, cells, clock, registers))
    if not rows:
        raise BreakdownError("no clock gate in the layout")
    width = max(len(row[0]) for row in rows)
    lines = ["Clock gates: the gate and the clock cells below it, and the registers it clocks, mW", "",
             f"{'gate':{width}s} {'flops':>5s} {'cells':>5s} {'clock':>8s} {'registers':>9s} {'total':>8s} {'uW/flop':>8s}"]
    for name, flops, cells, clock, registers in rows:
        per_flop = (clock + registers) / flops * 1e6 if flops else 0.0
        lines.append(f"{name:{width}s} {flops:5d} {cells:5d} {clock * 1e3:8.3f} {registers * 1e3:9.3f} "
                     f"{(clock + registers) * 1e3:8.3f} {per_flop:8.2f}")
    pathlib.Path(path).write_text("\n".join(lines) + "\n")
    return len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="sign-off's power/instances.tsv")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF the power came from")
    parser.add_argument("--lef", nargs="*", default=[str(path) for path in DEFAULT_LEFS])
    parser.add_argument("--out", required=True, help="text table")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--gates", help="table of every clock gate with its tree and registers")
    parser.add_argument("--prefix", default="", help="hierarchy prefix of the block under a wrapper, such as u_core.")
    args = parser.parse_args()
    global HIER_PREFIX
    HIER_PREFIX = args.prefix
    try:
        power = read_power(args.power)
        netlist = Netlist(Layout(args.def_path, Library(args.lef)))
        table, registers, clock_nets = breakdown(power, netlist)
        power_sum = sum(total for _, total in power.values())
        text = write_tables(table, registers, power_sum, args.out, args.tsv)
        gates = gate_table(power, netlist, classify(netlist)[0], args.gates) if args.gates else 0
    except (BreakdownError, LayoutError, OSError) as error:
        print(f"FAIL power-breakdown: {error}")
        return 1
    print(text, end="")
    print(f"{clock_nets} clock nets")
    if args.gates:
        print(f"{gates} clock gates in {args.gates}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
