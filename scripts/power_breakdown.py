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

def first_endpoint(netlist, kinds, name):
    """First register, clock gate or SRAM of a unit that the cell's outputs reach through logic."""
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
            return sorted(reached)[0]
        frontier = following
    return None


def attribute_logic(netlist, kinds, name):
    endpoint = first_endpoint(netlist, kinds, name)
    return unit_of(endpoint) if endpoint else "unattributed"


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
    units = {}
    for name, (cell, total) in power.items():
        kind = kinds[name]
        if kind == "clock":
            unit = unit_of(name) or attribute_clock(netlist, kinds, name)
        elif kind in ("registers", "macros"):
            unit = unit_of(name) or attribute_logic(netlist, kinds, name)
        else:
            unit = unit_of(name) or (attribute_logic(netlist, kinds, name) if total > 0 else "unattributed")
        units[name] = unit
        table[unit][kind] += total
        if kind == "registers":
            registers[unit] += 1
    return table, registers, units, kinds, len(clock_nets)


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


# REGISTER GROUPS OF ONE UNIT

def register_group(name):
    """RTL register of a flop: the name below its unit without bit or array indices, a _reg suffix or the
    cell type that synthesis appends, so that g_pair[1].pair_data_reg[3] is g_pair.pair_data."""
    name = re.sub(r"\$_\w+$", "", name)
    words = [re.sub(r"(_reg)?(\[[^\]]*\])*$", "", word) for word in re.split(r"\.(?![^\[]*\])", name)]
    return ".".join(re.sub(r"\[[^\]]*\]", "", word) for word in words)


def clock_source(netlist, kinds, register):
    """First clock gate above a register's clock pin, or None on the free clock."""
    nets = [net for pin, net in netlist.inputs[register] if pin in CLOCK_PINS]
    seen = set()
    while nets:
        net = nets[0]
        if net in seen:
            raise BreakdownError(f"clock loop above {register} at net {net}")
        seen.add(net)
        component, _ = netlist.driver.get(net, ("PIN", None))
        if component == "PIN":
            return None
        if CLOCK_GATE_CELL.match(netlist.master(component)):
            return component
        if kinds[component] != "clock":
            raise BreakdownError(f"the clock of {register} comes from {component}, which is no clock cell")
        nets = [net for _, net in netlist.inputs[component]]
    raise BreakdownError(f"{register} has no clock pin")


def registers_below(netlist, kinds, name, memo):
    """Register clock pins below a clock cell, through buffers and clock gates."""
    if name in memo:
        return memo[name]
    memo[name] = found = []
    for net in netlist.outputs[name]:
        for sink, pin in netlist.sinks[net]:
            if kinds[sink] == "registers" and pin in CLOCK_PINS:
                found.append(sink)
            elif kinds[sink] == "clock":
                found.extend(registers_below(netlist, kinds, sink, memo))
    return found


def gate_label(gates, prefix):
    """Gates of a group below the unit, with indices that differ written as [*]."""
    if not gates:
        return "free"
    names = sorted(gate[len(prefix):] if gate.startswith(prefix) else gate for gate in gates)
    if len(names) == 1:
        return names[0]
    pattern = collections.Counter(re.sub(r"\[\d+\]", "[*]", name) for name in names)
    return ", ".join(f"{name} x{count}" if count > 1 else name for name, count in sorted(pattern.items()))


def register_groups(power, netlist, kinds, units, table, unit, path):
    """The unit's registers by RTL register, each with its flops, its clock, the registers' own power, a
    share of the unit's clock cells and the unit's logic whose first register reached is in the group.
    Each clock cell's power is split equally over every register clock pin below it, through clock gates,
    and the share of registers of other units is listed apart."""
    if unit not in table:
        raise BreakdownError(f"unit {unit} is not in the breakdown")
    prefix = HIER_PREFIX + unit + "."
    columns = ("registers", "clock", "logic", "macros")
    groups = collections.defaultdict(lambda: {"flops": 0, "gates": set(), **dict.fromkeys(columns, 0.0)})
    group_of = {}
    for name, owner in units.items():
        if owner != unit or kinds[name] != "registers":
            continue
        group = register_group(name[len(prefix):]) if name.startswith(prefix) else "(outside the unit's names)"
        group_of[name] = group
        groups[group]["flops"] += 1
        groups[group]["registers"] += power[name][1]
        gate = clock_source(netlist, kinds, name)
        if gate:
            groups[group]["gates"].add(gate)

    other = collections.defaultdict(lambda: {"flops": 0, "gates": set(), **dict.fromkeys(columns, 0.0)})
    memo = {}
    for name, owner in units.items():
        if owner != unit or kinds[name] not in ("clock", "logic", "macros"):
            continue
        total = power[name][1]
        if kinds[name] == "clock":
            below = registers_below(netlist, kinds, name, memo)
            if not below:
                other["clock cells with no register below"]["clock"] += total
            for register in below:
                if register in group_of:
                    groups[group_of[register]]["clock"] += total / len(below)
                else:
                    other["clock share of other units' registers"]["clock"] += total / len(below)
        elif kinds[name] == "logic":
            endpoint = first_endpoint(netlist, kinds, name) if total > 0 or name.startswith(prefix) else None
            if endpoint in group_of:
                groups[group_of[endpoint]]["logic"] += total
            elif endpoint and CLOCK_GATE_CELL.match(netlist.master(endpoint)):
                other["logic into clock gate enables"]["logic"] += total
            else:
                other["logic reaching no register of the unit"]["logic"] += total
        else:
            other["macros"]["macros"] += total

    sums = {kind: sum(row[kind] for row in list(groups.values()) + list(other.values())) for kind in columns}
    expected = table[unit]
    scale = max(sum(expected.values()), 1e-12)
    for kind in columns:
        if abs(sums[kind] - expected[kind]) > TOLERANCE * scale:
            raise BreakdownError(f"register groups of {unit}: {kind} {sums[kind] * 1e3:.4f} mW against the unit's "
                                 f"{expected[kind] * 1e3:.4f} mW in the breakdown")

    def line(name, row, label):
        total = sum(row[kind] for kind in columns)
        per_flop = f"{total / row['flops'] * 1e6:8.2f}" if row["flops"] else f"{'':8s}"
        return (f"{name:{width}s} {label:{clock_width}s} {row['flops']:5d} {row['registers'] * 1e3:9.3f} "
                f"{row['clock'] * 1e3:8.3f} {row['logic'] * 1e3:8.3f} {total * 1e3:8.3f} {per_flop}")

    labels = {group: gate_label(row["gates"], prefix) for group, row in groups.items()}
    order = sorted(groups, key=lambda group: (labels[group] != "free", labels[group] if labels[group] != "free" else "",
                                              -sum(groups[group][kind] for kind in columns), group))
    width = max([len(group) for group in groups] + [len(name) for name in other] + [22])
    clock_width = max(len(label) for label in labels.values())
    header = (f"{'register':{width}s} {'clock':{clock_width}s} {'flops':>5s} {'registers':>9s} {'clock':>8s} "
              f"{'logic':>8s} {'total':>8s} {'uW/flop':>8s}")
    lines = [f"Registers of {unit} by RTL register, mW", "", header, "-" * len(header)]
    lines += [line(group, groups[group], labels[group]) for group in order]
    lines.append("-" * len(header))
    for title, chosen in (("free clock", [g for g in groups if labels[g] == "free"]),
                          ("behind clock gates", [g for g in groups if labels[g] != "free"])):
        row = {"flops": sum(groups[g]["flops"] for g in chosen),
               **{kind: sum(groups[g][kind] for g in chosen) for kind in columns}}
        lines.append(line(title, row, ""))
    for name in sorted(other):
        lines.append(line(name, other[name], ""))
    row = {"flops": sum(row["flops"] for row in groups.values()), **sums}
    lines.append(line("total", row, ""))
    lines.append("")
    lines.append(f"The unit's row in the breakdown: {sum(expected.values()) * 1e3:.3f} mW "
                 f"(clock {expected['clock'] * 1e3:.3f}, registers {expected['registers'] * 1e3:.3f}, "
                 f"logic {expected['logic'] * 1e3:.3f}, macros {expected['macros'] * 1e3:.3f})")
    text = "\n".join(lines) + "\n"
    pathlib.Path(path).write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True, help="power per instance: sign-off's or a window's of power-phases")
    parser.add_argument("--def", dest="def_path", required=True, help="the routed DEF the power came from")
    parser.add_argument("--lef", nargs="*", default=[str(path) for path in DEFAULT_LEFS])
    parser.add_argument("--out", required=True, help="text table")
    parser.add_argument("--tsv", required=True)
    parser.add_argument("--gates", help="table of every clock gate with its tree and registers")
    parser.add_argument("--prefix", default="", help="hierarchy prefix of the block under a wrapper, such as u_core.")
    parser.add_argument("--registers", metavar="UNIT", help="a unit whose registers are listed by RTL register")
    parser.add_argument("--registers-out", help="table of the unit's register groups")
    args = parser.parse_args()
    if bool(args.registers) != bool(args.registers_out):
        parser.error("--registers and --registers-out go together")
    global HIER_PREFIX
    HIER_PREFIX = args.prefix
    unit = args.registers
    if unit and HIER_PREFIX and unit.startswith(HIER_PREFIX):
        unit = unit[len(HIER_PREFIX):]
    try:
        power = read_power(args.power)
        netlist = Netlist(Layout(args.def_path, Library(args.lef)))
        table, registers, units, kinds, clock_nets = breakdown(power, netlist)
        power_sum = sum(total for _, total in power.values())
        text = write_tables(table, registers, power_sum, args.out, args.tsv)
        gates = gate_table(power, netlist, kinds, args.gates) if args.gates else 0
        groups = register_groups(power, netlist, kinds, units, table, unit, args.registers_out) if unit else ""
    except (BreakdownError, LayoutError, OSError) as error:
        print(f"FAIL power-breakdown: {error}")
        return 1
    print(text, end="")
    print(f"{clock_nets} clock nets")
    if args.gates:
        print(f"{gates} clock gates in {args.gates}")
    if unit:
        print(f"register groups of {unit} in {args.registers_out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
