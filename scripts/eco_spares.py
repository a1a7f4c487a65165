"""Metal-only ECO plan: the patched netlist's changed cones mapped onto the release's spare cells.

Both designs are simulated on the same random values at register outputs, macro outputs and input
ports: the release from its routed DEF, the patch from its synthesized netlist. A register whose data
input computes another function, or that is new, is a target. Each target's cone is cut at the first nets
that the release already has (by function, in either polarity), its function over those nets is mapped
onto the masters that the spare clusters hold with the fewest gates, and the gates and new flops are
assigned to free spares near the pins they join. New flops take the clock and reset leaves nearest them
that have room, and the nearest scan enable leaf with room that keeps its capture margin, and are spliced
into the scan chain of their nearest core neighbours.
"""
import argparse
import csv
import itertools
import math
import re
import sys

from eco_plan import MASK, Netlist, compile_function, read_liberty, read_netlist, random_value
from layout_reader import DEFAULT_LEFS, Layout, Library

MAX_FANOUT = 8
MAX_CHAIN = 800
CORE_CHAINS = range(7)
SCAN_PASS = re.compile(r"^sg13g2_(buf_\d+|dlygate\w*)$")
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|dll|dlh|lgcp|slgcp|sighold)")
TIE = {"sg13g2_tiehi": MASK, "sg13g2_tielo": 0}

# Spare masters and their functions, with inputs in pin order.
SPARE_GATES = {
    "sg13g2_inv_1": (("A",), lambda a: ~a),
    "sg13g2_nand2_1": (("A", "B"), lambda a, b: ~(a & b)),
    "sg13g2_nor2_1": (("A", "B"), lambda a, b: ~(a | b)),
    "sg13g2_xnor2_1": (("A", "B"), lambda a, b: ~(a ^ b)),
    "sg13g2_a21oi_1": (("A1", "A2", "B1"), lambda a1, a2, b1: ~((a1 & a2) | b1)),
    "sg13g2_o21ai_1": (("A1", "A2", "B1"), lambda a1, a2, b1: ~((a1 | a2) & b1)),
    "sg13g2_a22oi_1": (("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: ~((a1 & a2) | (b1 & b2))),
}
OUTPUT_PIN = "Y"
SPARE_FLOP = "sg13g2_sdfrbpq_1"
MAX_GATES = 3


class Fail(Exception):
    pass


# RELEASE NETLIST FROM THE ROUTED DEF
def release_from_def(layout, cells):
    netlist = Netlist.__new__(Netlist)
    netlist.cells = cells
    netlist.inputs = {}
    netlist.outputs = {}
    netlist.instances = {name: (component.master, {}) for name, component in layout.components.items()}
    for name, pin in layout.pins.items():
        (netlist.inputs if pin.direction == "INPUT" else netlist.outputs)[name] = [name]
    for net, connections in layout.nets.items():
        for owner, pin in connections:
            if owner == "PIN":
                continue
            netlist.instances[owner][1][pin] = [net]
    netlist.direction = lambda master, pin: (
        cells[master].get(pin, ("input", None))[0] if master in cells
        else "output" if layout.library.masters[master].pins.get(pin) == "OUTPUT" else "input")
    netlist.driver = {}
    netlist.loads = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            if netlist.direction(master, pin) == "output":
                netlist.driver[nets[0]] = (name, pin, 0)
            else:
                netlist.loads.setdefault(nets[0], []).append((name, pin, 0))
    for port, bits in netlist.inputs.items():
        net = layout.pins[port].net
        if net is not None:
            netlist.driver[net] = ("<port>", port, 0)
    return netlist


def tie_aware(netlist):
    """Tie cells give constants; the generic function reader would give a single bit."""
    original = netlist.source_key

    def source_key(net):
        driver = netlist.driver.get(net)
        if driver and driver[0] != "<port>" and netlist.instances[driver[0]][0] in TIE:
            return "const:" + ("1" if TIE[netlist.instances[driver[0]][0]] else "0")
        return original(net)
    netlist.source_key = source_key


def data_points(netlist):
    """Function value of every register, clock gate and macro input and of every output port."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        if not netlist.is_boundary(name):
            continue
        for pin, nets in pins.items():
            if netlist.direction(master, pin) != "input":
                continue
            for bit, net in enumerate(nets):
                netlist.visit(net)
                suffix = f"[{len(nets) - 1 - bit}]" if len(nets) > 1 else ""
                points[f"{name}/{pin}{suffix}"] = netlist.values[net]
    return points


# MAPPING ONTO SPARE MASTERS
def map_function(target, literals, width):
    """Fewest spare gates computing target (a truth table over `width` bits) from the literals.

    literals maps a truth table to its source. Returns (gates, output) where gates is a list of
    (master, [input tables], output table) in dependency order."""
    full = (1 << width) - 1
    known = {table & full: (0, None) for table in literals}
    if target in known:
        return [], target
    by_cost = {0: list(known)}

    def add(table, cost, recipe):
        table &= full
        if table not in known or known[table][0] > cost:
            known[table] = (cost, recipe)
            by_cost.setdefault(cost, []).append(table)
            return True
        return False

    for cost in range(1, MAX_GATES + 1):
        for master, (pins, function) in SPARE_GATES.items():
            arity = len(pins)
            pools = [(c, by_cost.get(c, [])) for c in range(cost)]
            for costs in itertools.product(range(cost), repeat=arity):
                if sum(costs) != cost - 1:
                    continue
                lists = [by_cost.get(c, []) for c in costs]
                if any(not items for items in lists):
                    continue
                size = 1
                for items in lists:
                    size *= len(items)
                if size > 3_000_000:
                    continue
                for inputs in itertools.product(*lists):
                    add(function(*inputs), cost, (master, inputs))
            del pools
        if target in known:
            break
    if target not in known:
        raise Fail(f"no circuit of at most {MAX_GATES} spare gates computes the cone")

    gates = []
    emitted = set()

    def emit(table):
        cost, recipe = known[table]
        if recipe is None or table in emitted:
            return
        master, inputs = recipe
        for item in inputs:
            emit(item)
        gates.append((master, list(inputs), table))
        emitted.add(table)
    emit(target)
    return gates, target


def truth_tables(leaves):
    width = 1 << len(leaves)
    tables = []
    for index in range(len(leaves)):
        table = 0
        for row in range(width):
            if row >> index & 1:
                table |= 1 << row
        tables.append(table)
    return tables, width


def cone_function(patched, net, leaves, leaf_tables, width):
    """Truth table of a patched net over the leaf nets, by evaluating the patched gates."""
    full = (1 << width) - 1
    values = dict(zip(leaves, leaf_tables))
    functions = {}

    def value(current):
        if current in values:
            return values[current]
        if current in ("1'b0", "1'b1"):
            return full if current.endswith("1") else 0
        instance, pin, _ = patched.driver[current]
        master, pins = patched.instances[instance]
        if master not in functions:
            functions[master] = {name: compile_function(function)
                                 for name, (direction, function) in patched.cells[master].items()
                                 if direction == "output" and function}
        inputs = {name: value(nets[0]) for name, nets in pins.items() if patched.direction(master, name) == "input"}
        values[current] = functions[master][pin](inputs) & full
        return values[current]
    return value(net)


# CAPTURE SLACK OF THE SCAN ENABLE LEAVES
def read_scan_leaves(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Fail(f"capture slack table {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["net", "capture_slack_ns"]:
        raise Fail(f"{path} is not a capture slack table")
    slack = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            value = float(fields[1]) if len(fields) == 2 and fields[0] else math.nan
        except ValueError:
            value = math.nan
        if not math.isfinite(value):
            raise Fail(f"{path} line {number} is not a net and its slack: {line!r}")
        if fields[0] in slack:
            raise Fail(f"{path} lists {fields[0]} twice")
        slack[fields[0]] = value
    if not slack:
        raise Fail(f"{path} lists no scan enable leaf")
    return slack


# PLACES
def center(layout, name):
    component = layout.components[name]
    x0, y0, x1, y1 = component.box(layout.library)
    return ((x0 + x1) / 2, (y0 + y1) / 2)


def gap(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="release routed DEF")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--clusters", required=True, help="spare cluster table")
    parser.add_argument("--plan", required=True, help="Tcl plan to write")
    parser.add_argument("--table", required=True, help="table of used spares to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--scan-leaves", required=True, help="worst capture slack of each scan_en leaf net")
    parser.add_argument("--wire-ps-per-um", type=float, required=True)
    parser.add_argument("--capture-margin", type=float, required=True, help="ns kept on a chosen SCE leaf")
    args = parser.parse_args()

    report = []
    try:
        run(args, report)
    except Fail as failure:
        report.append(f"FAIL {failure}")
    text = "\n".join(report) + "\n"
    open(args.report, "w").write(text)
    print(text, end="")
    if any(line.startswith("FAIL") for line in report):
        sys.exit(1)
    print("PASS eco spares plan")


def run(args, report):
    capture_slack = read_scan_leaves(args.scan_leaves)
    cells = read_liberty(args.liberty)
    layout = Layout(args.def_path, Library(DEFAULT_LEFS))
    release = release_from_def(layout, cells)
    tie_aware(release)
    patched = Netlist(args.patched, cells)
    tie_aware(patched)
    release.simulate()
    patched.simulate()

    # TARGETS
    old_points = data_points(release)
    new_points = data_points(patched)
    targets = []
    for point in sorted(new_points):
        instance, pin = point.rsplit("/", 1)
        if instance not in release.instances:
            if SEQUENTIAL.match(patched.instances[instance][0]) and pin == "D":
                targets.append((instance, "new"))
            continue
        if point not in old_points:
            continue
        if old_points[point] != new_points[point]:
            if pin != "D" or not re.match(r"sg13g2_s?dfrbpq?_", patched.instances[instance][0]):
                raise Fail(f"{point} changes, and only register data inputs are patched")
            targets.append((instance, "changed"))
    for port, bits in patched.outputs.items():
        if port.startswith("scan_out"):
            continue
        for bit in bits:
            patched.visit(bit)
            release_net = layout.pins[bit].net if bit in layout.pins else None
            if release_net is None:
                continue
            release.visit(release_net)
            if release.values[release_net] != patched.values[bit]:
                raise Fail(f"output {bit} changes, and only register data inputs are patched")
    report.append(f"registers compared: {sum(1 for name in patched.instances if patched.is_boundary(name))}")
    report.append(f"targets: {len(targets)}")
    for name, kind in targets:
        report.append(f"  {kind} {name}")

    # RELEASE NETS BY FUNCTION
    spare_names = {name for name in layout.components if name.startswith("spare_")}
    by_value = {}
    for net in layout.nets:
        driver = release.driver.get(net)
        if driver is None or (driver[0] != "<port>" and driver[0] in spare_names):
            continue
        release.visit(net)
        by_value.setdefault(release.values[net], []).append(net)

    new_registers = [name for name, kind in targets if kind == "new"]
    new_value = {}
    for name in new_registers:
        q_net = patched.instances[name][1]["Q"][0]
        patched.visit(q_net)
        new_value[patched.values[q_net]] = name

    def available(value):
        return value in by_value or value in new_value

    # CONES
    cones = {}
    for name, kind in targets:
        d_net = patched.instances[name][1]["D"][0]
        leaves = []
        work = [d_net]
        seen = set()
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            value = patched.values[net]
            if available(value) or available(~value & MASK):
                if net not in leaves:
                    leaves.append(net)
                continue
            if patched.source_key(net) is not None:
                raise Fail(f"cone of {name} reaches {patched.source_key(net)}, which the release lacks")
            instance, _, _ = patched.driver[net]
            master, pins = patched.instances[instance]
            for pin, nets in pins.items():
                if patched.direction(master, pin) == "input":
                    work.append(nets[0])
        leaves.sort()
        tables, width = truth_tables(leaves)
        target = cone_function(patched, d_net, leaves, tables, width)
        full = (1 << width) - 1
        literals = {}
        for leaf, table in zip(leaves, tables):
            value = patched.values[leaf]
            if available(value):
                literals[table] = (leaf, value)
            if available(~value & MASK):
                literals[~table & full] = (leaf, ~value & MASK)
        gates, _ = map_function(target, literals, width)
        cones[name] = (leaves, literals, gates, width)
        report.append(f"cone of {name}: {len(leaves)} inputs, {len(gates)} spare gates "
                      f"({', '.join(master for master, _, _ in gates) or 'a wire'})")

    # SPARES
    clusters = {}
    with open(args.clusters) as stream:
        rows = [line for line in stream if not line.startswith("#")]
    for row in csv.DictReader(rows):
        members = {}
        for item in row["cells"].split():
            instance, master = item.split(":")
            members.setdefault(master, []).append(instance)
        clusters[row["cluster"]] = ((float(row["x0"]) + float(row["x1"])) / 2,
                                    (float(row["y0"]) + float(row["y1"])) / 2, members)
    used = {}

    def take(master, place):
        ranked = sorted(clusters, key=lambda cluster: gap(place, clusters[cluster][:2]))
        for cluster in ranked:
            for instance in clusters[cluster][2].get(master, []):
                if instance not in used:
                    if instance not in layout.components:
                        raise Fail(f"spare {instance} of the cluster table is not in the layout")
                    return cluster, instance
        raise Fail(f"no free spare {master} is left")

    # The nets that each new load joins: the copy of the function nearest the load, with room.
    load_count = {net: sum(1 for owner, pin in connections if owner != "PIN" and
                           release.direction(layout.components[owner].master, pin) == "input")
                  for net, connections in layout.nets.items()}

    def driver_place(net):
        driver = release.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return None
        return center(layout, driver[0])

    def net_for(value, place, avoid=()):
        if value in new_value:
            return "new", new_value[value]
        choices = []
        for net in by_value[value]:
            if net in avoid or load_count[net] >= MAX_FANOUT:
                continue
            where = driver_place(net)
            if where is None:
                where = place
            choices.append((gap(where, place), net))
        if not choices:
            raise Fail(f"every net of a needed function is at its fanout limit near {place}")
        choices.sort()
        load_count[choices[0][1]] += 1
        return "old", choices[0][1]

    # ANCHORS
    # Each target's spares go to the cluster nearest the mean of the existing pins its cone joins, and
    # for a new flop the existing loads that its output takes over in the patched netlist.
    def anchors(name, known_places):
        leaves, literals, gates, width = cones[name]
        points = []
        for leaf in leaves:
            value = patched.values[leaf]
            for candidate in (value, ~value & MASK):
                if candidate in by_value:
                    found = [driver_place(net) for net in by_value[candidate]]
                    found = [place for place in found if place]
                    if found:
                        points.append(found[0])
                    break
        if name in release.instances:
            points.append(center(layout, name))
        else:
            q_net = patched.instances[name][1]["Q"][0]
            for target, _ in targets:
                if target == name or q_net not in cone_nets(target):
                    continue
                if target in release.instances:
                    points.append(center(layout, target))
                elif target in known_places:
                    points.append(known_places[target])
        return points

    def cone_nets(name):
        d_net = patched.instances[name][1]["D"][0]
        result = set()
        work = [d_net]
        while work:
            net = work.pop()
            if net in result:
                continue
            result.add(net)
            if patched.source_key(net) is not None:
                continue
            instance, _, _ = patched.driver[net]
            master, pins = patched.instances[instance]
            for pin, nets in pins.items():
                if patched.direction(master, pin) == "input":
                    work.append(nets[0])
        return result

    places = {}
    for _ in range(3):
        for name, kind in targets:
            points = anchors(name, places)
            if not points:
                raise Fail(f"no existing pin anchors the cone of {name}")
            places[name] = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    # ASSIGNMENT
    plan_cells = []         # (instance, master, cluster, role, {pin: (kind, net)})
    new_nets = {}
    flop_of = {}
    for name in new_registers:
        cluster, instance = take(SPARE_FLOP, places[name])
        used[instance] = name
        flop_of[name] = instance
        new_nets[name] = "eco2_" + re.sub(r"\$.*$", "", name).replace(".", "_").replace("[", "_").replace("]", "")

    def net_reference(kind, net):
        if kind == "new":
            return ("new", new_nets[net]) if net in new_nets else ("new", net)
        return ("old", net)

    changes = []            # (instance, pin, (kind, net)) on release cells
    for name, kind in targets:
        leaves, literals, gates, width = cones[name]
        place = places[name]
        table_net = {}
        for table, (leaf, value) in literals.items():
            table_net[table] = value
        made = {}
        for index, (master, inputs, output) in enumerate(gates):
            cluster, instance = take(master, place)
            used[instance] = name
            pins = {}
            for pin, table in zip(SPARE_GATES[master][0], inputs):
                if table in made:
                    pins[pin] = ("new", made[table])
                else:
                    pins[pin] = net_reference(*net_for(table_net[table], clusters[cluster][:2]))
            net = f"eco2_{instance}_{OUTPUT_PIN}"
            made[output] = net
            pins[OUTPUT_PIN] = ("new", net)
            plan_cells.append((instance, master, cluster, f"gate of {name}", pins))
        if gates:
            d_reference = ("new", made[gates[-1][2]])
        else:
            target_table = next(iter(literals))
            d_reference = net_reference(*net_for(table_net[target_table], place))
        if kind == "new":
            flop = flop_of[name]
            pins = {"D": d_reference, "Q": ("new", new_nets[name])}
            plan_cells.append((flop, SPARE_FLOP, flop.split("_")[1], name, pins))
        else:
            changes.append((name, "D", d_reference))

    # TREES OF THE NEW FLOPS
    # Every scan_en leaf must have its capture slack in the table, or the choice would rest on distance.
    scan_value = random_value("port:scan_en")
    scan_leaves = [net for net in by_value.get(scan_value, []) if any(p == "SCE" for _, p in layout.nets[net])]
    missing = sorted(net for net in scan_leaves if net not in capture_slack)
    if new_registers and missing:
        raise Fail(f"scan enable leaf {missing[0]} is not in the capture slack table {args.scan_leaves} "
                   f"({len(missing)} of {len(scan_leaves)} leaves missing)")
    for name in new_registers:
        flop = flop_of[name]
        place = center(layout, flop)
        entry = next(cell for cell in plan_cells if cell[0] == flop)
        for pin in ("CLK", "RESET_B"):
            value = patched.values[patched.instances[name][1][pin][0]]
            leaves = [net for net in by_value.get(value, []) if any(
                p == pin and owner != "PIN" for owner, p in layout.nets[net])]
            if not leaves:
                raise Fail(f"no release leaf carries the {pin} of {name}")
            by_value_leaves = {value: leaves}
            choices = sorted((gap(driver_place(net) or place, place), net) for net in leaves
                             if load_count[net] < MAX_FANOUT)
            if not choices:
                raise Fail(f"every {pin} leaf of {name} is at its fanout limit")
            load_count[choices[0][1]] += 1
            entry[4][pin] = ("old", choices[0][1])
            del by_value_leaves

        # SCE goes to the nearest leaf with room whose capture slack less the added wire keeps the margin.
        # The nearest, not the one of most slack, so that the new route stays short among wires that the
        # router must leave in place.
        choices = sorted((gap(driver_place(net) or place, place), net) for net in scan_leaves
                         if load_count[net] < MAX_FANOUT)
        if not choices:
            raise Fail(f"no scan enable leaf with room near {name}")
        passed = []
        for distance, net in choices:
            wire = distance * args.wire_ps_per_um / 1000
            margin = capture_slack[net] - wire
            if margin >= args.capture_margin:
                break
            passed.append((distance, net, capture_slack[net], wire, margin))
        else:
            nearest = passed[0]
            raise Fail(f"no scan enable leaf with room keeps {args.capture_margin:.3f} ns of capture slack less wire "
                       f"for {name}; the nearest, {nearest[1]} at {nearest[0]:.1f} um, has {nearest[4]:+.3f} ns")
        load_count[net] += 1
        entry[4]["SCE"] = ("old", net)
        line = (f"SCE of {name}: leaf {net} at {distance:.1f} um, capture slack {capture_slack[net]:+.3f} "
                f"less wire {wire:.3f}, margin {margin:+.3f} ns")
        if passed:
            line += (f"; {len(passed)} nearer passed over, the nearest {passed[0][1]} at {passed[0][0]:.1f} um "
                     f"with {passed[0][2]:+.3f} less {passed[0][3]:.3f}")
        report.append(line)

    # SCAN CHAINS
    def scan_hop(net):
        """The first load on the way from a flop's output to the next scan input, and that input."""
        work = [(net, None)]
        while work:
            current, first = work.pop(0)
            for owner, pin in layout.nets[current]:
                if owner == "PIN":
                    continue
                master = layout.components[owner].master
                if pin == "SCD":
                    return first or (owner, pin), owner
                if SCAN_PASS.match(master) and pin == "A":
                    output_net = release.instances[owner][1]["X"][0]
                    work.append((output_net, first or (owner, pin)))
        return None, None

    chains = {}
    for chain in CORE_CHAINS:
        net = layout.pins[f"scan_in[{chain}]"].net
        members = []
        while True:
            _, successor = scan_hop(net)
            if successor is None:
                break
            members.append(successor)
            net = release.instances[successor][1]["Q"][0]
        chains[chain] = members
        report.append(f"chain {chain}: {len(members)} flops")

    for name in new_registers:
        flop = flop_of[name]
        place = center(layout, flop)
        best = None
        for chain, members in chains.items():
            if len(members) + 1 > MAX_CHAIN:
                continue
            for position in range(len(members) - 1):
                before, after = members[position], members[position + 1]
                if before in used or after in used or re.search(r"stage1", before):
                    continue
                q_net = release.instances[before][1]["Q"][0]
                if load_count[q_net] >= MAX_FANOUT:
                    continue
                a, b = center(layout, before), center(layout, after)
                cost = gap(a, place) + gap(place, b) - gap(a, b)
                if best is None or cost < best[0]:
                    best = (cost, chain, position, before, after)
        if best is None:
            raise Fail(f"no core chain hop takes {name}")
        cost, chain, position, before, after = best
        q_net = release.instances[before][1]["Q"][0]
        first, _ = scan_hop(q_net)
        entry = next(cell for cell in plan_cells if cell[0] == flop)
        entry[4]["SCD"] = ("old", q_net)
        load_count[q_net] += 1
        changes.append((first[0], first[1], ("new", new_nets[name])))
        chains[chain] = members[:position + 1] + [flop] + members[position + 1:]
        report.append(f"scan: {flop} ({name}) into chain {chain} after {before}, before {after} "
                      f"through {first[0]}/{first[1]}, {cost:.1f} um more wire; chain now {len(chains[chain])}")

    # PLAN
    lines = ["# Generated by scripts/eco_spares.py from the release's routed DEF and the patched netlist; do not edit."]
    lines.append("set eco_new_nets {" + " ".join("{" + net + "}" for net in sorted(
        {ref[1] for cell in plan_cells for ref in cell[4].values() if ref[0] == "new"})) + "}")
    lines.append("set eco_spares {")
    for instance, master, cluster, role, pins in plan_cells:
        connections = " ".join("{" + pin + " " + kind + " {" + net + "}}" for pin, (kind, net) in sorted(pins.items()))
        lines.append("    {{" + instance + "} " + master + " {" + connections + "}}")
    lines.append("}")
    lines.append("set eco_moves {")
    for instance, pin, (kind, net) in changes:
        lines.append("    {{" + instance + "} " + pin + " " + kind + " {" + net + "}}")
    lines.append("}")
    open(args.plan, "w").write("\n".join(lines) + "\n")

    with open(args.table, "w") as stream:
        stream.write("instance\tmaster\tcluster\trole\tconnections\n")
        for instance, master, cluster, role, pins in plan_cells:
            connections = ",".join(f"{pin}={net}" for pin, (kind, net) in sorted(pins.items()))
            stream.write(f"{instance}\t{master}\t{cluster}\t{role}\t{connections}\n")

    for instance, master, cluster, role, pins in plan_cells:
        x, y = center(layout, instance)
        report.append(f"spare {instance} {master} at ({x:.1f}, {y:.1f}) for {role}: " +
                      ", ".join(f"{pin}={net}" for pin, (kind, net) in sorted(pins.items())))
    for instance, pin, (kind, net) in changes:
        report.append(f"move {instance}/{pin} to {net}")
    report.append(f"spares used: {len(plan_cells)}")


if __name__ == "__main__":
    main()
