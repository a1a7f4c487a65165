#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan rules of the specification."""

import argparse
import json
import pathlib
import re
import subprocess
import sys

import check_utilization
import layout_reader

# RULES OF THE SPECIFICATION
# Bank and chain counts are the design's and come from the command line, with the 64-pixel block's as defaults.
BANKS = 8
COLUMN_BANKS = 4
CORE_CHAINS = 7
CHANNEL = 130.0                # between the macros of a pair
BACK_GAP = 20.0                # between the backs of two pairs
# The floorplan centres a pair south of the spine on the core, and place_macro may round that to the site.
SPINE_TOLERANCE = 0.48         # um
MAX_CHAIN = 800
TOP_LAYER = "TopMetal1"
EPSILON = 0.005                # um

WEST_PORTS = re.compile(r"^(core_clk|core_rst_n|lane_[ab]_rst_n|ring_\w+|scan_\w+(\[\d+\])?|test_mode)$")
EAST_PORTS = re.compile(r"^(m_axis_\w+(\[\d+\])?|readout_busy)$")
LANE_PORTS = re.compile(r"^lane_(?P<lane>[ab])_(?P<kind>clk|data\[(?P<bit>\d+)\])$")
FIRST_STAGE_NAME = re.compile(r"stage1")
TIE_CELLS = {"sg13g2_tielo": "tie-low", "sg13g2_tiehi": "tie-high"}

GROUPS = ("utilization", "pins", "macros", "keep-outs", "layers", "scan")
ORIENTATION = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY", "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}


class Netlist:
    """Connectivity of the placed design, with drivers and loads from the LEF pin directions."""

    def __init__(self, layout):
        self.layout = layout
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for net, connections in layout.nets.items():
            for component, pin in connections:
                self.pin_net[(component, pin)] = net
                if layout.direction(component, pin) == "OUTPUT":
                    if net in self.driver:
                        raise layout_reader.LayoutError(f"net {net} has two drivers")
                    self.driver[net] = (component, pin)
                else:
                    self.loads.setdefault(net, []).append((component, pin))

    def master(self, component):
        return self.layout.components[component].master

    def output_net(self, component):
        master = self.layout.library.masters[self.master(component)]
        for pin, direction in master.pins.items():
            if direction == "OUTPUT" and (component, pin) in self.pin_net:
                return self.pin_net[(component, pin)]
        return None


def is_scan_flop(master):
    return master.startswith("sg13g2_sdf")


def is_sequential(master):
    return re.match(r"^sg13g2_(s?df|dl[hl])", master) is not None


def is_repeater(master):
    return re.match(r"^sg13g2_(buf|inv|dlygate|clkbuf|clkinv)", master) is not None


def is_inverter(master):
    return re.match(r"^sg13g2_(inv|clkinv)", master) is not None


def is_clock_gate(master):
    return re.match(r"^sg13g2_s?lgcp", master) is not None


def chain_domains(core_chains):
    """Core chains first, then one chain each for lane A, lane B and the ring."""
    clocks = {chain: "core_clk" for chain in range(core_chains)}
    clocks.update({core_chains: "lane_a_clk", core_chains + 1: "lane_b_clk", core_chains + 2: "ring_clk"})
    return clocks


def local_name(name, prefix):
    """An instance name without the wrapper's prefix, which the derivative's names carry."""
    return name[len(prefix):] if prefix and name.startswith(prefix) else name


def tie_level(netlist, net):
    """tie-low or tie-high for a net driven by a tie cell, None otherwise."""
    component, _ = netlist.driver.get(net, ("PIN", None))
    if component == "PIN":
        return None
    return TIE_CELLS.get(netlist.master(component))


def is_tied_spare(netlist, component, prefix=""):
    """A spare flop whose clock and scan enable are tied low and whose scan input is tied."""
    if not local_name(component, prefix).startswith("spare_"):
        return False
    levels = {pin: tie_level(netlist, netlist.pin_net.get((component, pin))) for pin in ("CLK", "SCE", "SCD")}
    return levels["CLK"] == "tie-low" and levels["SCE"] == "tie-low" and levels["SCD"] is not None


def source_port(netlist, net, through_gates):
    """The port behind a net, through repeaters and, for clocks, clock gates."""
    for _ in range(64):
        if net not in netlist.driver:
            return None
        component, pin = netlist.driver[net]
        if component == "PIN":
            return pin
        master = netlist.master(component)
        if is_repeater(master):
            net = netlist.pin_net.get((component, "A"))
        elif through_gates and is_clock_gate(master):
            net = netlist.pin_net.get((component, "CLK"))
        else:
            return None
    return None


def source_flop(netlist, net):
    """The flop that drives a net through repeaters only."""
    for _ in range(64):
        if net not in netlist.driver:
            return None
        component, _ = netlist.driver[net]
        if component == "PIN":
            return None
        master = netlist.master(component)
        if is_sequential(master):
            return component
        if not is_repeater(master):
            return None
        net = netlist.pin_net.get((component, "A"))
    return None


def scan_successors(netlist, net):
    """Scan data inputs and scan output ports reached from a net through repeaters, with their inversion."""
    found = []
    pending = [(net, False)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        if current in seen:
            continue
        seen.add(current)
        for component, pin in netlist.loads.get(current, []):
            if component == "PIN":
                if pin.startswith("scan_out"):
                    found.append(("PIN", pin, inverted))
                continue
            master = netlist.master(component)
            if is_scan_flop(master) and pin == "SCD":
                found.append((component, pin, inverted))
            elif is_repeater(master) and pin == "A":
                output = netlist.output_net(component)
                if output:
                    pending.append((output, inverted ^ is_inverter(master)))
    return found


# CHECKS

def check_pins(layout, scan_chains, problems):
    die_x0, die_y0, die_x1, die_y1 = layout.die
    middle = (die_x0 + die_x1) / 2
    lanes = {"a": {"clk": None, "data": []}, "b": {"clk": None, "data": []}}
    sides = {}
    for pin in layout.pins.values():
        if pin.use in ("POWER", "GROUND"):
            continue
        if not pin.shapes:
            problems.append(f"pin {pin.name} has no shape")
            continue
        _, x0, y0, x1, y1 = pin.shapes[0]
        touching = [side for side, hit in (("north", abs(y1 - die_y1) < EPSILON), ("south", abs(y0 - die_y0) < EPSILON),
                                           ("east", abs(x1 - die_x1) < EPSILON), ("west", abs(x0 - die_x0) < EPSILON))
                    if hit]
        side = touching[0] if len(touching) == 1 else "none"
        sides[pin.name] = side
        centre_x = (x0 + x1) / 2
        lane = LANE_PORTS.match(pin.name)
        if lane:
            half = "west" if lane["lane"] == "a" else "east"
            in_half = centre_x < middle if half == "west" else centre_x > middle
            if side != "north" or not in_half:
                problems.append(f"pin {pin.name} is on the {side} edge at x {centre_x:.2f}, not north in the {half} half")
            if lane["kind"] == "clk":
                lanes[lane["lane"]]["clk"] = centre_x
            else:
                lanes[lane["lane"]]["data"].append(centre_x)
        elif WEST_PORTS.match(pin.name):
            if side != "west":
                problems.append(f"pin {pin.name} is on the {side} edge, not west")
        elif EAST_PORTS.match(pin.name):
            if side != "east":
                problems.append(f"pin {pin.name} is on the {side} edge, not east")
        else:
            problems.append(f"pin {pin.name} has no side in the specification")

    for lane, found in lanes.items():
        if found["clk"] is None or len(found["data"]) != 21:
            problems.append(f"lane {lane}: found {'a' if found['clk'] is not None else 'no'} clock pin and "
                            f"{len(found['data'])} of 21 data pins")
            continue
        west = sum(1 for x in found["data"] if x < found["clk"])
        east = len(found["data"]) - west
        if abs(west - east) > 1:
            problems.append(f"lane_{lane}_clk is not amid its bits: {west} data pins west of it and {east} east")

    # SCAN PORTS
    wanted = {f"scan_{kind}[{chain}]" for kind in ("in", "out") for chain in range(scan_chains)}
    found = {name for name in layout.pins if re.match(r"^scan_(in|out)\[\d+\]$", name)}
    for name in sorted(wanted - found):
        problems.append(f"pin {name} is missing")
    for name in sorted(found - wanted):
        problems.append(f"pin {name} is not a port of a design with {scan_chains} scan chains")
    return sides


def macro_banks(layout, bank_count, prefix, problems):
    banks = {}
    for macro in layout.macros():
        match = re.search(r"g_bank\[(\d+)\]", local_name(macro.name, prefix))
        if not match:
            problems.append(f"macro {macro.name} carries no bank index")
            continue
        banks[int(match.group(1))] = macro
    if sorted(banks) != list(range(bank_count)):
        problems.append(f"found banks {sorted(banks)}, expected 0 to {bank_count - 1}")
    return banks


def check_macros(layout, banks, column_banks, problems):
    """Two columns flush with the west and east core edges, and any banks beyond them in pairs south of the
    spine, centred on the core."""
    library = layout.library
    core_x0, core_y0, core_x1, _ = layout.core
    middle = (core_x0 + core_x1) / 2
    columns = {"west": [], "east": [], "spine": []}
    for bank, macro in sorted(banks.items()):
        x0, y0, x1, y1 = macro.box(library)
        column = ("west", "east", "spine")[min(bank // column_banks, 2)]
        slot = bank - 2 * column_banks if column == "spine" else bank % column_banks
        if column == "spine":
            offset = (x0 + x1) / 2 - middle
            if abs(offset) > SPINE_TOLERANCE:
                problems.append(f"bank {bank} is centred {abs(offset):.3f} um {'east' if offset > 0 else 'west'} of "
                                f"the core's middle, beyond the {SPINE_TOLERANCE:g} um allowed south of the spine")
        else:
            edge = x0 - core_x0 if column == "west" else core_x1 - x1
            if abs(edge) > EPSILON:
                problems.append(f"bank {bank} stands {edge:.3f} um off the {column} core edge")
        wanted = "MX" if slot % 2 == 0 else "R0"
        orientation = ORIENTATION.get(macro.orient, macro.orient)
        if orientation != wanted:
            problems.append(f"bank {bank} is {orientation}, expected {wanted} as the "
                            f"{'lower' if slot % 2 == 0 else 'upper'} macro of its pair")
        columns[column].append((slot, bank, y0, y1))

    for column, entries in columns.items():
        entries.sort()
        if not entries:
            continue
        if abs(entries[0][2] - core_y0) > EPSILON:
            name = "spine pair" if column == "spine" else f"{column} column"
            problems.append(f"the {name} starts {entries[0][2] - core_y0:.3f} um above the core's south edge")
        for (slot, bank, _, top), (_, next_bank, bottom, _) in zip(entries, entries[1:]):
            gap = bottom - top
            wanted = CHANNEL if slot % 2 == 0 else BACK_GAP
            if abs(gap - wanted) > EPSILON:
                kind = "channel" if slot % 2 == 0 else "gap between pair backs"
                problems.append(f"{kind} between banks {bank} and {next_bank} is {gap:.3f} um, expected {wanted:.0f}")


def core_clock_in_gap(layout, banks, problems):
    pin = layout.pins.get("core_clk")
    if pin is None or not pin.shapes or 1 not in banks or 2 not in banks:
        problems.append("core_clk or the west pairs are missing")
        return
    _, _, y0, _, y1 = pin.shapes[0]
    gap_low = banks[1].box(layout.library)[3]
    gap_high = banks[2].box(layout.library)[1]
    if not (gap_low <= y0 and y1 <= gap_high):
        problems.append(f"core_clk at y {(y0 + y1) / 2:.2f} is outside the gap between the west pairs "
                        f"({gap_low:.2f} to {gap_high:.2f})")


def flow_halo(flow_dir, problems):
    """The keep-out widths that the floorplan script gives cut_rows, evaluated by Tcl."""
    script = pathlib.Path(flow_dir) / "floorplan.tcl"
    if not script.exists():
        problems.append(f"{script} not found, so the macro keep-out is unknown")
        return None
    text = script.read_text()
    match = re.search(r"^\s*cut_rows\s+-halo_width_x\s+(\$\w+|[\d.]+|\[expr \{[^}]*\}\])\s+"
                      r"-halo_width_y\s+(\$\w+|[\d.]+|\[expr \{[^}]*\}\])", text, re.M)
    if not match:
        problems.append(f"{script} cuts no rows around the macros")
        return None
    settings = re.findall(r"^\s*set\s+\w+\s+[\d.]+\s*$", text[:match.start()], re.M)
    program = "\n".join(settings + [f"puts [list {match.group(1)} {match.group(2)}]"])
    try:
        result = subprocess.run(["tclsh"], input=program, capture_output=True, text=True, timeout=30)
        halos = tuple(float(value) for value in result.stdout.split())
    except (OSError, subprocess.TimeoutExpired, ValueError) as error:
        problems.append(f"{script}: the keep-out widths could not be evaluated ({error})")
        return None
    if result.returncode != 0 or len(halos) != 2:
        problems.append(f"{script}: the keep-out widths could not be evaluated ({result.stderr.strip()})")
        return None
    return halos


def check_keepouts(layout, halo, problems):
    library = layout.library
    grown = []
    for macro in layout.macros():
        x0, y0, x1, y1 = macro.box(library)
        grown.append((macro.name, x0 - halo[0], y0 - halo[1], x1 + halo[0], y1 + halo[1]))

    def overlaps(box, other):
        return box[0] < other[2] - EPSILON and other[0] < box[2] - EPSILON and \
            box[1] < other[3] - EPSILON and other[1] < box[3] - EPSILON

    rows = sum(1 for row in layout.rows for keepout in grown if overlaps(row, keepout[1:]))
    if rows:
        problems.append(f"{rows} rows reach into a macro keep-out")
    cells = [component.name for component in layout.components.values()
             if not library.masters[component.master].is_block and component.status != "UNPLACED"
             and any(overlaps(component.box(library), keepout[1:]) for keepout in grown)]
    if cells:
        problems.append(f"{len(cells)} cells stand in a macro keep-out, first {cells[0]}")
    unplaced = [component.name for component in layout.components.values() if component.status == "UNPLACED"]
    if unplaced:
        problems.append(f"{len(unplaced)} components are unplaced, first {unplaced[0]}")


def check_layers(layout, flow_dir, problems):
    library = layout.library
    top = library.layer_index(TOP_LAYER)
    for layer, count in sorted(layout.shape_layers.items()):
        if layer in library.routing_layers and library.layer_index(layer) > top:
            problems.append(f"{count} shapes in the DEF lie on {layer}, above {TOP_LAYER}")
    above = [layer for layer in library.routing_layers if library.layer_index(layer) > top]
    settings = 0
    routes = False
    for script in sorted(pathlib.Path(flow_dir).glob("*.tcl")):
        for number, line in enumerate(script.read_text().splitlines(), 1):
            code = line.split("#")[0]
            if re.search(r"\b(global_route|detailed_route)\b", code):
                routes = True
            if "set_routing_layers" in code or "MAX_ROUTING_LAYER" in code or "-max_routing_layer" in code:
                settings += 1
            for layer in above:
                if re.search(rf"\b{layer}\b", code):
                    problems.append(f"{script}:{number} sets {layer}, above {TOP_LAYER}")
    if routes and not settings:
        problems.append(f"the flow routes without a layer setting, so the router may use layers above {TOP_LAYER}")
    return routes


def trace_chains(netlist, chain_clocks, problems):
    layout = netlist.layout
    chain_ports = sorted((int(re.search(r"\[(\d+)\]", name).group(1)), name)
                         for name in layout.pins if re.match(r"^scan_in\[\d+\]$", name))
    out_ports = {name for name in layout.pins if re.match(r"^scan_out\[\d+\]$", name)}
    if len(chain_ports) != len(chain_clocks) or len(out_ports) != len(chain_clocks):
        problems.append(f"{len(chain_ports)} scan inputs and {len(out_ports)} scan outputs, expected {len(chain_clocks)} each")

    # A tied clock is named by its level, so that a tied flop on a chain shows in the chain's clocks.
    clocks = {}
    for component in layout.components.values():
        if is_sequential(component.master):
            net = netlist.pin_net.get((component.name, "CLK"))
            clocks[component.name] = (tie_level(netlist, net) or source_port(netlist, net, True)) if net else None

    chains = {}
    for chain, port in chain_ports:
        net = layout.pins[port].net
        members = []
        inverted = False
        end = None
        while True:
            successors = scan_successors(netlist, net)
            if len(successors) != 1:
                problems.append(f"chain {chain}: after {len(members)} flops the scan path reaches "
                                f"{len(successors)} scan inputs or outputs, expected 1")
                break
            component, pin, flip = successors[0]
            inverted ^= flip
            if component == "PIN":
                end = pin
                break
            if component in members:
                problems.append(f"chain {chain} loops back to {component}")
                break
            members.append(component)
            net = netlist.pin_net.get((component, "Q"))
            if net is None:
                problems.append(f"chain {chain}: {component} drives nothing from Q")
                break
        if end != f"scan_out[{chain}]":
            problems.append(f"chain {chain} from {port} ends at {end or 'no port'}, expected scan_out[{chain}]")
        domains = sorted({str(clocks.get(member)) for member in members})
        chains[chain] = {"length": len(members), "inverting": inverted, "clocks": domains, "flops": members}
    return chains, clocks


def check_chains(netlist, chains, clocks, chain_clocks, prefix, problems):
    layout = netlist.layout
    placed = {}
    for chain, record in chains.items():
        for member in record["flops"]:
            if member in placed:
                problems.append(f"{member} is on chains {placed[member]} and {chain}")
            placed[member] = chain
        if record["length"] > MAX_CHAIN:
            problems.append(f"chain {chain} holds {record['length']} flops, more than {MAX_CHAIN}")
        if record["length"] == 0:
            problems.append(f"chain {chain} holds no flop")
        wanted = chain_clocks.get(chain)
        if wanted is None:
            problems.append(f"chain {chain} is clocked from {', '.join(record['clocks'])}, but the design has "
                            f"{len(chain_clocks)} chains")
        elif record["clocks"] != [wanted]:
            problems.append(f"chain {chain} is clocked from {', '.join(record['clocks'])}, expected {wanted} alone")
        if record["flops"]:
            last = record["flops"][-1]
            if is_first_stage(netlist, last, clocks):
                problems.append(f"chain {chain} ends on the synchronizer first stage {last}")

    # Spare flops with a tied clock, scan enable and scan input take no part in scan, and the spare check
    # holds them. Any other spare flop is judged as a design flop.
    skipped = 0
    for component in layout.components.values():
        if not is_sequential(component.master):
            continue
        if component.name not in placed and is_tied_spare(netlist, component.name, prefix):
            skipped += 1
            continue
        if not is_scan_flop(component.master):
            problems.append(f"{component.name} ({component.master}) is not a scan flop")
        elif component.name not in placed:
            problems.append(f"{component.name} is on no chain")
        else:
            net = netlist.pin_net.get((component.name, "SCE"))
            if source_port(netlist, net, False) != "scan_en":
                problems.append(f"the scan enable of {component.name} does not come from scan_en")
    return skipped


def is_first_stage(netlist, component, clocks):
    if FIRST_STAGE_NAME.search(component):
        return True
    data = netlist.pin_net.get((component, "D"))
    source = source_flop(netlist, data) if data else None
    return source is not None and clocks.get(source) != clocks.get(component)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--flow-dir", default="flow")
    parser.add_argument("--chains-out", type=pathlib.Path)
    parser.add_argument("--groups", nargs="+", default=list(GROUPS), choices=GROUPS)
    parser.add_argument("--banks", type=int, default=BANKS)
    parser.add_argument("--column-banks", type=int, default=COLUMN_BANKS, help="banks in each edge column")
    parser.add_argument("--core-chains", type=int, default=CORE_CHAINS, help="scan chains on core_clk")
    parser.add_argument("--hier-prefix", default="", help="prefix that instance names may carry, such as u_core.")
    args = parser.parse_args()
    if args.banks < 1 or args.column_banks < 1 or args.core_chains < 1:
        parser.error("--banks, --column-banks and --core-chains must be positive")
    clocks_by_chain = chain_domains(args.core_chains)

    groups = {}
    try:
        library = layout_reader.Library(layout_reader.DEFAULT_LEFS)
        layout = layout_reader.Layout(args.def_path, library)
        netlist = Netlist(layout)
    except (layout_reader.LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"  {error}")
        print("FAIL floorplan: the placed design could not be read")
        return 1

    figures = check_utilization.measure(layout)
    if "utilization" in args.groups:
        check_utilization.judge(figures, groups.setdefault("utilization", []))

    if "pins" in args.groups:
        check_pins(layout, len(clocks_by_chain), groups.setdefault("pins", []))

    banks = {}
    if "macros" in args.groups:
        problems = groups.setdefault("macros", [])
        banks = macro_banks(layout, args.banks, args.hier_prefix, problems)
        check_macros(layout, banks, args.column_banks, problems)
        core_clock_in_gap(layout, banks, problems)

    halo = None
    if "keep-outs" in args.groups:
        problems = groups.setdefault("keep-outs", [])
        halo = flow_halo(args.flow_dir, problems)
        if halo:
            check_keepouts(layout, halo, problems)

    routes = False
    if "layers" in args.groups:
        routes = check_layers(layout, args.flow_dir, groups.setdefault("layers", []))

    chains = {}
    skipped = 0
    if "scan" in args.groups:
        problems = groups.setdefault("scan", [])
        chains, clocks = trace_chains(netlist, clocks_by_chain, problems)
        skipped = check_chains(netlist, chains, clocks, clocks_by_chain, args.hier_prefix, problems)
        if args.chains_out:
            args.chains_out.parent.mkdir(parents=True, exist_ok=True)
            args.chains_out.write_text(json.dumps({str(chain): record for chain, record in chains.items()}, indent=1))

    # REPORT
    lengths = [chains[chain]["length"] for chain in sorted(chains)]
    figures_line = {
        "utilization": f"{figures['utilization']:.2f}%, die aspect {figures['aspect']:.4f}:1",
        "pins": f"{sum(1 for pin in layout.pins.values() if pin.use not in ('POWER', 'GROUND'))} signal pins",
        "macros": f"{len(banks)} macros",
        "keep-outs": f"halo {halo[0]:g} x {halo[1]:g} um" if halo else "no halo",
        "layers": f"top shape layer {max(layout.shape_layers, key=library.layer_index)}"
                  + ("" if routes else ", no routing stage yet"),
        "scan": f"{len(chains)} chains of {' '.join(str(length) for length in lengths)} flops, "
                f"{skipped} tied spare flops skipped",
    }
    failed = []
    for group, problems in groups.items():
        print(f"  {group:11s} {'ok' if not problems else 'FAIL'}: {figures_line[group]}")
        for problem in problems[:20]:
            print(f"      {problem}")
        if len(problems) > 20:
            print(f"      and {len(problems) - 20} more")
        if problems:
            failed.append(group)
    verdict = "FAIL" if failed else "PASS"
    detail = f"failed {', '.join(failed)}" if failed else "every rule met"
    checked = "" if len(groups) == len(GROUPS) else f" (checked {', '.join(groups)} only)"
    print(f"{verdict} floorplan{checked}: {detail}; {figures_line['utilization']}, {figures_line['scan']}")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"  {type(error).__name__}: {error}")
        print("FAIL floorplan: the check stopped on an error")
        sys.exit(1)
