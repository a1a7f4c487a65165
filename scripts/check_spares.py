#!/usr/bin/env python3
"""Hold the spare cell clusters of the placed or routed design and their table to the plan."""

import argparse
import pathlib
import re
import sys

import numpy

import layout_reader
from check_floorplan import Netlist, is_tied_spare

# RULES OF THE PLAN
RADIUS = 200.0                 # um, Manhattan, from a site's centre to every cell of one cluster
CLUSTER_CELLS = {
    "ff_0": "sg13g2_sdfrbpq_1", "ff_1": "sg13g2_sdfrbpq_1", "tielo": "sg13g2_tielo", "tiehi": "sg13g2_tiehi",
    "aoi22_0": "sg13g2_a22oi_1", "nand2_0": "sg13g2_nand2_1", "nand2_1": "sg13g2_nand2_1",
    "nor2_0": "sg13g2_nor2_1", "nor2_1": "sg13g2_nor2_1", "aoi21_0": "sg13g2_a21oi_1",
    "oai21_0": "sg13g2_o21ai_1", "xnor2_0": "sg13g2_xnor2_1", "inv_0": "sg13g2_inv_1", "inv_1": "sg13g2_inv_1",
    "buf_0": "sg13g2_buf_2", "buf_1": "sg13g2_buf_4", "clkbuf_0": "sg13g2_buf_8",
}
FLOPS = ("ff_0", "ff_1")
FIRST_ROW = ("ff_0", "tielo", "tiehi", "ff_1")   # the other cells form the cluster's second row
TIES = {"tie_high": ("tiehi", "L_HI"), "tie_low": ("tielo", "L_LO")}
PIN_LEVELS = {"RESET_B": "tie_high", "CLK": "tie_low", "SCE": "tie_low"}

# FLOORPLAN
SITE = "CoreSite"
ROW_HALO = 5.0                 # rows stop this far short of a macro
BACK_GAP = 40.0                # two macros of a column this close stand back to back
CAPTURE_DEPTH = 50.0           # lane capture region under the core's top edge
CAPTURE_SIDE = 40.0            # and beside the outermost pin of the lane
EPSILON = 0.005                # um
CORNER_TOLERANCE = 0.01        # um, table against layout
CHUNK = 20000                  # sites per step of the radius computation
PLACEMENT_STATUS = "FIRM"      # in the database, so that the scan stitch and tie sharing leave spares alone

TABLE_HEADER = "cluster,area,x0,y0,x1,y1,cells"
SPARE_CELL = re.compile(r"^spare_(?P<cluster>c\d+)_(?P<cell>\w+)$")
SPARE_NET = re.compile(r"^spare_(?P<cluster>c\d+)_(?P<level>tie_high|tie_low)$")
LANE_PIN = re.compile(r"^lane_(?P<lane>[ab])_")
GROUPS = ("radius", "mix", "ties", "open outputs", "no scan or clock", "placement", "table")
DONT_TOUCH_HEADER = "instance,master,status,dont_touch"
ECO_HEADER = "instance\tmaster\tcluster\trole\tconnections"


class Floorplan:
    """Macro columns, the channels inside the pairs and the rows between pair backs."""

    def __init__(self, layout):
        boxes = sorted((macro.box(layout.library) for macro in layout.macros()), key=lambda box: (box[1], box[0]))
        if not boxes:
            raise layout_reader.LayoutError("the design has no macros")
        core_x0, _, core_x1, self.core_top = layout.core
        self.columns_top = max(box[3] for box in boxes)
        # Column macros stand flush with the core's west or east edge, and any other macro in the spine.
        west = [box for box in boxes if box[0] < core_x0 + 1.0]
        east = [box for box in boxes if box[2] > core_x1 - 1.0]
        spine = [box for box in boxes if box not in west and box not in east]
        self.west_right = max(box[2] for box in west)
        self.east_left = min(box[0] for box in east)
        self.spine_pair = None
        if spine:
            self.spine_pair = (min(box[0] for box in spine), max(box[2] for box in spine), max(box[3] for box in spine))
        self.channels = []
        self.back_gaps = []
        for lower in boxes:
            above = [box for box in boxes if abs(box[0] - lower[0]) < EPSILON and box[1] > lower[3] - EPSILON]
            if not above:
                continue
            upper = min(above, key=lambda box: box[1])
            if upper[1] - lower[3] <= BACK_GAP + EPSILON:
                self.back_gaps.append((lower[0] - ROW_HALO, lower[3], lower[2] + ROW_HALO, upper[1]))
            else:
                self.channels.append((lower[0], lower[3], lower[2], upper[1]))

    def area(self, box):
        x0, y0, x1, y1 = box
        if y0 > self.columns_top - EPSILON:
            return "north"
        for index, (cx0, cy0, cx1, cy1) in enumerate(self.channels):
            if x0 > cx0 - EPSILON and x1 < cx1 + EPSILON and y0 > cy0 - EPSILON and y1 < cy1 + EPSILON:
                return f"channel{index}"
        # The spine's top rows reach a little above the columns, as far as the north strip's first row.
        if x0 > self.west_right - EPSILON and x1 < self.east_left + EPSILON:
            if self.spine_pair is None:
                return "spine"
            # A pair in the spine splits it into the part above the pair and one part on each side.
            pair_left, pair_right, pair_top = self.spine_pair
            if y0 > pair_top - EPSILON:
                return "spine"
            if x1 < pair_left + EPSILON:
                return "spine_west"
            if x0 > pair_right - EPSILON:
                return "spine_east"
        return "none"


def overlaps(box, other):
    return box[0] < other[2] - EPSILON and other[0] < box[2] - EPSILON and \
        box[1] < other[3] - EPSILON and other[1] < box[3] - EPSILON


def centre(component, library):
    x0, y0, x1, y1 = component.box(library)
    return (x0 + x1) / 2, (y0 + y1) / 2


def cluster_box(cells, library):
    boxes = [component.box(library) for component in cells.values()]
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def collect_clusters(layout):
    """Spare cells by cluster and cell, and the spare components whose names fit no cell of the plan."""
    clusters = {}
    strays = []
    for component in layout.components.values():
        if not component.name.startswith("spare_"):
            continue
        match = SPARE_CELL.match(component.name)
        if match and match["cell"] in CLUSTER_CELLS:
            clusters.setdefault(match["cluster"], {})[match["cell"]] = component
        else:
            strays.append(component.name)
    return clusters, sorted(strays)


def usable(name):
    """A gate, buffer or flop of the cluster plan, since the tie cells serve the unused spares."""
    match = SPARE_CELL.match(name)
    return match is not None and match["cell"] in CLUSTER_CELLS and match["cell"] not in ("tiehi", "tielo")


def is_whole(cells):
    return {cell: component.master for cell, component in cells.items()} == CLUSTER_CELLS


# CHECKS

def check_radius(layout, floorplan, clusters, problems):
    """Sites checked and the worst distance from a site to its nearest whole cluster."""
    site_width = layout.library.sites[SITE][0]
    xs = []
    ys = []
    for x0, y0, x1, y1 in layout.rows:
        count = int(round((x1 - x0) / site_width))
        x = x0 + (numpy.arange(count) + 0.5) * site_width
        y = (y0 + y1) / 2
        keep = numpy.ones(count, dtype=bool)
        for gx0, gy0, gx1, gy1 in floorplan.back_gaps:
            if gy0 < y < gy1:
                keep &= (x < gx0) | (x > gx1)
        xs.append(x[keep])
        ys.append(numpy.full(int(keep.sum()), y))
    xs = numpy.concatenate(xs)
    ys = numpy.concatenate(ys)
    if not len(xs):
        problems.append("no site lies in the spine, the channels or the north strip")
        return 0, float("inf")

    # For Manhattan distance the farthest cell of a cluster is found from the extremes of x+y and x-y.
    extents = []
    for cells in clusters.values():
        if not is_whole(cells):
            continue
        points = numpy.array([centre(component, layout.library) for component in cells.values()])
        u = points[:, 0] + points[:, 1]
        v = points[:, 0] - points[:, 1]
        extents.append((u.min(), u.max(), v.min(), v.max()))
    if not extents:
        problems.append("no whole cluster to measure the radius from")
        return len(xs), float("inf")
    extents = numpy.array(extents)

    nearest = numpy.empty(len(xs))
    for start in range(0, len(xs), CHUNK):
        u = (xs[start:start + CHUNK] + ys[start:start + CHUNK])[:, None]
        v = (xs[start:start + CHUNK] - ys[start:start + CHUNK])[:, None]
        reach = numpy.maximum(numpy.maximum(u - extents[:, 0], extents[:, 1] - u),
                              numpy.maximum(v - extents[:, 2], extents[:, 3] - v))
        nearest[start:start + CHUNK] = reach.min(axis=1)
    worst = int(nearest.argmax())
    far = int((nearest > RADIUS + 1e-6).sum())
    if far:
        problems.append(f"{far} sites lie more than {RADIUS:.0f} um from every whole cluster, the farthest "
                        f"{nearest[worst]:.2f} um at ({xs[worst]:.2f}, {ys[worst]:.2f})")
    return len(xs), float(nearest[worst])


def check_mix(clusters, strays, problems):
    if not clusters:
        problems.append("the design holds no spare cluster")
    for cluster, cells in sorted(clusters.items()):
        missing = sorted(set(CLUSTER_CELLS) - set(cells))
        if missing:
            problems.append(f"cluster {cluster} lacks {', '.join(missing)}")
        for cell, component in sorted(cells.items()):
            if component.master != CLUSTER_CELLS[cell]:
                problems.append(f"{component.name} is {component.master}, expected {CLUSTER_CELLS[cell]}")
    for name in strays:
        problems.append(f"{name} is no cell of the cluster plan")


def check_ties(netlist, clusters, problems, used=frozenset(), eco_nets=frozenset()):
    layout = netlist.layout
    tied = 0
    for cluster, cells in sorted(clusters.items()):
        members = {component.name for component in cells.values()}
        nets = {level: f"spare_{cluster}_{level}" for level in TIES}

        # Tie nets
        for level, (cell, pin) in TIES.items():
            net = nets[level]
            if net not in layout.nets:
                problems.append(f"cluster {cluster} has no net {net}")
                continue
            driver = netlist.driver.get(net)
            if driver != (f"spare_{cluster}_{cell}", pin):
                found = " ".join(driver) if driver else "nothing"
                problems.append(f"{net} is driven by {found}, expected spare_{cluster}_{cell} {pin}")
            outside = [f"{component} {load}" for component, load in netlist.loads.get(net, [])
                       if component not in members]
            if outside:
                problems.append(f"{net} has {len(outside)} loads outside its cluster, first {outside[0]}")

        # Input pins
        for component in sorted(cells.values(), key=lambda component: component.name):
            if component.name in used:
                continue
            master = layout.library.masters[component.master]
            for pin, direction in sorted(master.pins.items()):
                if direction != "INPUT":
                    continue
                net = netlist.pin_net.get((component.name, pin))
                wanted = PIN_LEVELS.get(pin)
                if net not in nets.values():
                    problems.append(f"{component.name} {pin} is on {net or 'no net'}, not on a tie net of {cluster}")
                elif wanted and net != nets[wanted]:
                    problems.append(f"{component.name} {pin} is on {net}, expected {nets[wanted]}")
                else:
                    tied += 1

    known = {f"spare_{cluster}_{level}" for cluster in clusters for level in TIES}
    for net in sorted(layout.nets):
        if net.startswith("spare_") and net not in known and net not in eco_nets:
            kind = "tie net of no cluster" if SPARE_NET.match(net) else "no tie net of the cluster plan"
            problems.append(f"net {net} is {kind}")
    return tied


def check_open_outputs(netlist, clusters, problems, used=frozenset()):
    layout = netlist.layout
    open_pins = 0
    for cells in clusters.values():
        for cell, component in sorted(cells.items()):
            if cell in ("tiehi", "tielo") or component.name in used:
                continue
            master = layout.library.masters[component.master]
            for pin, direction in sorted(master.pins.items()):
                if direction != "OUTPUT":
                    continue
                net = netlist.pin_net.get((component.name, pin))
                others = len(layout.nets[net]) - 1 if net else 0
                if others:
                    problems.append(f"{component.name} {pin} drives {net}, which has {others} other pins")
                else:
                    open_pins += 1
    return open_pins


def check_scan_and_clock(netlist, clusters, problems, used=frozenset()):
    layout = netlist.layout
    flops = 0
    for cells in clusters.values():
        for cell in FLOPS:
            component = cells.get(cell)
            if component is None or component.name in used:
                continue
            flops += 1
            net = netlist.pin_net.get((component.name, "Q"))
            if net and len(layout.nets[net]) > 1:
                problems.append(f"{component.name} Q reaches {len(layout.nets[net]) - 1} pins on {net}, "
                                f"so it may sit on a scan chain")
            if not is_tied_spare(netlist, component.name):
                pins = ", ".join(f"{pin} on {netlist.pin_net.get((component.name, pin)) or 'no net'}"
                                 for pin in ("CLK", "SCE", "SCD"))
                problems.append(f"{component.name} is not held out of scan and clock by ties: {pins}")
    return flops


def capture_regions(layout, problems):
    """The lane capture regions under the north pins, from the outermost pins of each lane."""
    regions = []
    core_top = layout.core[3]
    for lane in ("a", "b"):
        xs = []
        for pin in layout.pins.values():
            match = LANE_PIN.match(pin.name)
            if not match or match["lane"] != lane or pin.name.endswith("_rst_n"):
                continue
            for _, x0, _, x1, _ in pin.shapes:
                xs += [x0, x1]
        if not xs:
            problems.append(f"no pins of lane {lane}, so its capture region is unknown")
            continue
        regions.append((f"lane {lane} capture region", (min(xs) - CAPTURE_SIDE, core_top - CAPTURE_DEPTH,
                                                       max(xs) + CAPTURE_SIDE, core_top)))
    return regions


def check_placement(layout, floorplan, clusters, problems):
    spares = [component for component in layout.components.values() if component.name.startswith("spare_")]
    loose = sorted(component.name for component in spares if component.status != "FIXED")
    if loose:
        first = layout.components[loose[0]]
        problems.append(f"spare cells not FIXED: {len(loose)}, first {first.name} ({first.status})")

    keepouts = capture_regions(layout, problems)
    keepouts += [("rows between pair backs", gap) for gap in floorplan.back_gaps]
    for cluster, cells in sorted(clusters.items()):
        box = cluster_box(cells, layout.library)
        for name, keepout in keepouts:
            if overlaps(box, keepout):
                problems.append(f"cluster {cluster} at ({box[0]:.2f}, {box[1]:.2f}) reaches into the {name}")
    return len(spares) - len(loose), len(keepouts)


def read_table(path):
    """Clusters of the table by name: area, corners and cells."""
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != TABLE_HEADER:
        raise ValueError(f"{path} does not begin with the header {TABLE_HEADER}")
    rows = {}
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 7:
            raise ValueError(f"{path}: line '{line[:60]}' has {len(fields)} fields, expected 7")
        cluster, area = fields[:2]
        corners = tuple(float(value) for value in fields[2:6])
        cells = dict(entry.split(":", 1) for entry in fields[6].split())
        if cluster in rows:
            raise ValueError(f"{path} lists cluster {cluster} twice")
        rows[cluster] = (area, corners, cells)
    return rows


def check_table(path, layout, floorplan, clusters, problems):
    try:
        rows = read_table(path)
    except (OSError, ValueError) as error:
        problems.append(f"the table could not be read: {error}")
        return 0
    for cluster in sorted(set(rows) - set(clusters)):
        problems.append(f"the table lists cluster {cluster}, which the layout does not hold")
    for cluster, cells in sorted(clusters.items()):
        if cluster not in rows:
            problems.append(f"the table lacks cluster {cluster}")
            continue
        area, corners, listed = rows[cluster]
        box = cluster_box(cells, layout.library)
        placed_area = floorplan.area(box)
        if area != placed_area:
            problems.append(f"cluster {cluster} is in the {placed_area} area, the table says {area}")
        if any(abs(table - placed) > CORNER_TOLERANCE + 1e-6 for table, placed in zip(corners, box)):
            problems.append(f"cluster {cluster} spans ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}), "
                            f"the table says ({corners[0]:.2f}, {corners[1]:.2f}) to ({corners[2]:.2f}, {corners[3]:.2f})")
        placed_cells = {component.name: component.master for component in cells.values()}
        if listed != placed_cells:
            differing = sorted(set(listed.items()) ^ set(placed_cells.items()))
            problems.append(f"cluster {cluster}: the table's cells differ from the layout's, first "
                            f"{differing[0][0]}:{differing[0][1]}")
    return len(rows)


def row_orientations(path):
    """Orientation of the standard-cell rows by their lower edge, in database units."""
    orientations = {}
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                break
            match = re.match(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+)", line)
            if match:
                orientations[int(match[2])] = match[3]
    return orientations


def check_places(layout, rows, clusters, problems):
    """Each spare at the place that its cluster's corner and the order of the table give it."""
    row_height = layout.library.sites[SITE][1]
    orientations = row_orientations(layout.path)
    checked = 0
    for cluster, cells in sorted(clusters.items()):
        if cluster not in rows:
            continue
        _, (x0, y0, _, _), listed = rows[cluster]
        offsets = [x0, x0]
        for name, master in listed.items():
            match = SPARE_CELL.match(name)
            if not match or master not in layout.library.masters:
                continue
            row = 0 if match["cell"] in FIRST_ROW else 1
            x, y = offsets[row], y0 + row * row_height
            offsets[row] += layout.library.masters[master].width
            component = layout.components.get(name)
            if component is None:
                continue
            orientation = orientations.get(int(round(y * layout.units)))
            if abs(component.x - x) > CORNER_TOLERANCE + 1e-6 or abs(component.y - y) > CORNER_TOLERANCE + 1e-6:
                problems.append(f"{name} is at ({component.x:.2f}, {component.y:.2f}), its place in cluster "
                                f"{cluster} is ({x:.2f}, {y:.2f})")
            elif orientation is None or component.orient != orientation:
                problems.append(f"{name} is {component.orient}, its row is {orientation or 'not found'}")
            else:
                checked += 1
    return checked


def read_dont_touch(path):
    """The database's spare instances by name: master, placement status and dont_touch."""
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0] != DONT_TOUCH_HEADER:
        raise ValueError(f"{path} does not begin with the header {DONT_TOUCH_HEADER}")
    rows = {}
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 4 or fields[3] not in ("0", "1"):
            raise ValueError(f"{path}: line '{line[:60]}' is not instance,master,status,0 or 1")
        if fields[0] in rows:
            raise ValueError(f"{path} lists {fields[0]} twice")
        rows[fields[0]] = (fields[1], fields[2], fields[3] == "1")
    if not rows:
        raise ValueError(f"{path} lists no instance")
    return rows


def check_dont_touch(path, layout, used, flops_free, problems):
    """Unused spares hold dont_touch and used ones have lost it."""
    try:
        report = read_dont_touch(path)
    except (OSError, ValueError) as error:
        problems.append(f"the dont_touch report could not be read: {error}")
        return 0, 0, 0
    spares = {name: component for name, component in layout.components.items() if name.startswith("spare_")}
    missing = sorted(set(spares) - set(report))
    if missing:
        problems.append(f"the report lacks {len(missing)} spare cells of the layout, first {missing[0]}")
    for name in sorted(set(report) - set(spares)):
        problems.append(f"the report lists {name}, which the layout does not hold")

    held = released = free = 0
    for name in sorted(set(report) & set(spares)):
        master, status, dont_touch = report[name]
        match = SPARE_CELL.match(name)
        is_flop = match is not None and match["cell"] in FLOPS
        if master != spares[name].master:
            problems.append(f"{name} is {master} in the database and {spares[name].master} in the layout")
        if status != PLACEMENT_STATUS:
            problems.append(f"{name} is {status} in the database, expected {PLACEMENT_STATUS}")
        if name in used and dont_touch:
            problems.append(f"{name} is used by the ECO but keeps dont_touch")
        elif name in used:
            released += 1
        elif dont_touch:
            held += 1
        elif is_flop and flops_free:
            free += 1
        else:
            problems.append(f"{name} lacks dont_touch")
    return held, released, free


def read_eco_table(path):
    """The ECO's used spares: instance, master, cluster, role and its pins by name with their nets."""
    lines = [line for line in path.read_text().splitlines() if line.strip() and not line.startswith("#")]
    if not lines or lines[0] != ECO_HEADER:
        raise ValueError(f"{path} does not begin with the header {ECO_HEADER.expandtabs(1)}")
    rows = []
    names = set()
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            raise ValueError(f"{path}: line '{line[:60]}' has {len(fields)} tab-separated fields, expected 5")
        instance, master, cluster, role, text = (field.strip() for field in fields)
        if instance in names:
            raise ValueError(f"{path} lists {instance} twice")
        names.add(instance)
        connections = {}
        for entry in text.split(","):
            pin, equals, net = entry.strip().partition("=")
            if not equals or not pin or not net:
                raise ValueError(f"{path}: {instance} has the connection '{entry}', expected PIN=NET")
            if pin in connections:
                raise ValueError(f"{path}: {instance} lists pin {pin} twice")
            connections[pin] = net
        rows.append({"instance": instance, "master": master, "cluster": cluster, "role": role,
                     "connections": connections})
    if not rows:
        raise ValueError(f"{path} lists no used spare")
    return rows


def spare_pin_nets(layout):
    """Every net that each spare pin is on, so that a pin on two nets is seen."""
    pin_nets = {}
    for net, connections in layout.nets.items():
        for component, pin in connections:
            if component.startswith("spare_"):
                pin_nets.setdefault((component, pin), []).append(net)
    return pin_nets


def check_used(netlist, eco_rows, pin_nets, problems):
    """Used spares exist with their masters and are on exactly the nets of the ECO's table."""
    layout = netlist.layout
    connected = 0
    for row in eco_rows:
        name = row["instance"]
        match = SPARE_CELL.match(name)
        component = layout.components.get(name)
        if not match or match["cell"] not in CLUSTER_CELLS:
            problems.append(f"{name} in the ECO table is no cell of the cluster plan")
            continue
        if component is None:
            problems.append(f"{name} in the ECO table is not in the layout")
            continue
        cell = match["cell"]
        if cell in ("tiehi", "tielo"):
            problems.append(f"{name} is a tie cell, which the cluster's unused spares need")
            continue
        if row["cluster"] != match["cluster"]:
            problems.append(f"{name} is in cluster {match['cluster']}, the ECO table says {row['cluster']}")
        if row["master"] != CLUSTER_CELLS[cell] or component.master != row["master"]:
            problems.append(f"{name} is {component.master} in the layout, {CLUSTER_CELLS[cell]} in the plan, "
                            f"and the ECO table says {row['master']}")
        is_gate_role = row["role"] == "gate" or row["role"].startswith("gate of ")
        if cell in FLOPS and (not row["role"] or is_gate_role):
            problems.append(f"{name} is a flop, so its role must name the register it implements")
        elif cell not in FLOPS and not is_gate_role:
            problems.append(f"{name} is a gate, but its role is '{row['role']}'")

        pins = layout.library.masters[component.master].pins
        for pin in sorted(set(row["connections"]) - set(pins)):
            problems.append(f"{name} ({component.master}) has no pin {pin}")
        for pin, direction in sorted(pins.items()):
            if direction not in ("INPUT", "OUTPUT"):
                continue
            nets = pin_nets.get((name, pin), [])
            listed = row["connections"].get(pin)
            ties = [net for net in nets if SPARE_NET.match(net)]
            if ties:
                problems.append(f"{name} {pin} is still on tie net {ties[0]}")
            elif listed is None:
                problems.append(f"{name} {pin} is on {' and '.join(nets) or 'no net'}, and the ECO table "
                                f"does not list the pin")
            elif nets != [listed]:
                problems.append(f"{name} {pin} is on {' and '.join(nets) or 'no net'}, the ECO table says {listed}")
            elif direction == "OUTPUT" and not netlist.loads.get(listed):
                problems.append(f"{name} {pin} drives {listed}, which has no load")
            elif direction == "INPUT" and listed not in netlist.driver:
                problems.append(f"{name} {pin} is on {listed}, which has no driver")
            else:
                connected += 1
    return connected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", type=pathlib.Path, required=True)
    parser.add_argument("--dont-touch", type=pathlib.Path)
    parser.add_argument("--eco-table", type=pathlib.Path)
    parser.add_argument("--flops-free", action="store_true",
                        help="the database is from before the clock tree, which marks the spare flops")
    args = parser.parse_args()
    eco = args.eco_table is not None
    verdict_name = "spares (ECO)" if eco else "spares"

    # The ECO form holds the flags of used and unused spares, which only the database knows.
    if eco and args.dont_touch is None:
        print(f"FAIL {verdict_name}: the ECO form needs the dont_touch report of the ECO's database")
        return 1
    eco_rows = []
    if eco:
        try:
            eco_rows = read_eco_table(args.eco_table)
        except (OSError, ValueError) as error:
            print(f"  {error}")
            print(f"FAIL {verdict_name}: the ECO table could not be read")
            return 1

    try:
        library = layout_reader.Library(layout_reader.DEFAULT_LEFS)
        layout = layout_reader.Layout(args.def_path, library)
        netlist = Netlist(layout)
        floorplan = Floorplan(layout)
    except (layout_reader.LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"  {error}")
        print(f"FAIL {verdict_name}: the design could not be read")
        return 1

    groups = {group: [] for group in GROUPS}
    if eco:
        groups["used spares"] = []
    if args.dont_touch is not None:
        groups["dont_touch"] = []
    clusters, strays = collect_clusters(layout)
    used = {row["instance"] for row in eco_rows if row["instance"] in layout.components and usable(row["instance"])}
    eco_nets = {net for row in eco_rows for net in row["connections"].values()}
    whole = sum(1 for cells in clusters.values() if is_whole(cells))

    # The ECO form measures the radius from whole clusters without a used cell, and reports it only,
    # because the metal-only fix is held to its connections and not to coverage.
    radius_problems = []
    free = {cluster: cells for cluster, cells in clusters.items()
            if is_whole(cells) and not any(component.name in used for component in cells.values())}
    sites, worst = check_radius(layout, floorplan, free, radius_problems)
    if not eco:
        groups["radius"] = radius_problems

    check_mix(clusters, strays, groups["mix"])
    tied = check_ties(netlist, clusters, groups["ties"], used, eco_nets)
    open_pins = check_open_outputs(netlist, clusters, groups["open outputs"], used)
    flops = check_scan_and_clock(netlist, clusters, groups["no scan or clock"], used)
    fixed, keepouts = check_placement(layout, floorplan, clusters, groups["placement"])
    listed = check_table(args.table, layout, floorplan, clusters, groups["table"])
    if eco:
        try:
            table_rows = read_table(args.table)
        except (OSError, ValueError):
            table_rows = {}
        in_place = check_places(layout, table_rows, clusters, groups["placement"])
        connected = check_used(netlist, eco_rows, spare_pin_nets(layout), groups["used spares"])
    if args.dont_touch is not None:
        held, released, free_flops = check_dont_touch(args.dont_touch, layout, used, args.flops_free,
                                                      groups["dont_touch"])

    # REPORT
    figures = {
        "radius": f"worst {worst:.2f} um (limit {RADIUS:.0f}) over {sites} sites, rows between pair backs left out",
        "mix": f"{len(clusters)} clusters, {whole} of them whole with {len(CLUSTER_CELLS)} cells",
        "ties": f"{tied} input pins on their own cluster's tie nets",
        "open outputs": f"{open_pins} outputs of gates, buffers and flops open",
        "no scan or clock": f"{flops} flops, Q reaches nothing, CLK and SCE tied low, SCD tied",
        "placement": f"{fixed} cells FIXED, clusters clear of {keepouts} keep-outs",
        "table": f"{args.table} lists {listed} clusters",
    }
    if eco:
        figures["radius"] = (f"worst {worst:.2f} um (limit {RADIUS:.0f}, reported only) from {len(free)} whole "
                             f"clusters without a used cell over {sites} sites")
        figures["placement"] += f", {in_place} cells at their cluster places"
        figures["used spares"] = f"{len(eco_rows)} spares in {args.eco_table}, {connected} pins on their nets"
    if args.dont_touch is not None:
        figures["dont_touch"] = f"{held} spares held, {released} used spares released, from {args.dont_touch}"
        if args.flops_free:
            figures["dont_touch"] += f", {free_flops} flops free before the clock tree"

    failed = []
    for group, problems in groups.items():
        if eco and group == "radius":
            print(f"  {group:16s} {'ok' if not radius_problems else 'note'}: {figures[group]}")
            for problem in radius_problems:
                print(f"      {problem}")
            continue
        print(f"  {group:16s} {'ok' if not problems else 'FAIL'}: {figures[group]}")
        for problem in problems[:20]:
            print(f"      {problem}")
        if len(problems) > 20:
            print(f"      and {len(problems) - 20} more")
        if problems:
            failed.append(group)
    verdict = "FAIL" if failed else "PASS"
    detail = f"failed {', '.join(failed)}; " if failed else ""
    if eco:
        print(f"{verdict} {verdict_name}: {detail}{len(clusters)} clusters, {len(used)} spares used, worst radius "
              f"{worst:.2f} um from {len(free)} whole free clusters (limit {RADIUS:.0f}, reported only)")
    else:
        print(f"{verdict} {verdict_name}: {detail}{len(clusters)} clusters, worst radius {worst:.2f} um "
              f"(limit {RADIUS:.0f}) over {sites} sites")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"  {type(error).__name__}: {error}")
        print("FAIL spares: the check stopped on an error")
        sys.exit(1)
