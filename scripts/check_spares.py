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

TABLE_HEADER = "cluster,area,x0,y0,x1,y1,cells"
SPARE_CELL = re.compile(r"^spare_(?P<cluster>c\d+)_(?P<cell>\w+)$")
SPARE_NET = re.compile(r"^spare_(?P<cluster>c\d+)_(?P<level>tie_high|tie_low)$")
LANE_PIN = re.compile(r"^lane_(?P<lane>[ab])_")
GROUPS = ("radius", "mix", "ties", "open outputs", "no scan or clock", "placement", "table")


class Floorplan:
    """Macro columns, the channels inside the pairs and the rows between pair backs."""

    def __init__(self, layout):
        boxes = sorted((macro.box(layout.library) for macro in layout.macros()), key=lambda box: (box[1], box[0]))
        if not boxes:
            raise layout_reader.LayoutError("the design has no macros")
        core_x0, _, core_x1, self.core_top = layout.core
        middle = (core_x0 + core_x1) / 2
        self.columns_top = max(box[3] for box in boxes)
        self.west_right = max(box[2] for box in boxes if box[0] < middle)
        self.east_left = min(box[0] for box in boxes if box[0] >= middle)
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
            return "spine"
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


def check_ties(netlist, clusters, problems):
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
        if net.startswith("spare_") and net not in known:
            kind = "tie net of no cluster" if SPARE_NET.match(net) else "no tie net of the cluster plan"
            problems.append(f"net {net} is {kind}")
    return tied


def check_open_outputs(netlist, clusters, problems):
    layout = netlist.layout
    open_pins = 0
    for cells in clusters.values():
        for cell, component in sorted(cells.items()):
            if cell in ("tiehi", "tielo"):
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


def check_scan_and_clock(netlist, clusters, problems):
    layout = netlist.layout
    flops = 0
    for cells in clusters.values():
        for cell in FLOPS:
            component = cells.get(cell)
            if component is None:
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


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--table", type=pathlib.Path, required=True)
    args = parser.parse_args()

    try:
        library = layout_reader.Library(layout_reader.DEFAULT_LEFS)
        layout = layout_reader.Layout(args.def_path, library)
        netlist = Netlist(layout)
        floorplan = Floorplan(layout)
    except (layout_reader.LayoutError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"  {error}")
        print("FAIL spares: the design could not be read")
        return 1

    groups = {group: [] for group in GROUPS}
    clusters, strays = collect_clusters(layout)
    whole = sum(1 for cells in clusters.values() if is_whole(cells))
    sites, worst = check_radius(layout, floorplan, clusters, groups["radius"])
    check_mix(clusters, strays, groups["mix"])
    tied = check_ties(netlist, clusters, groups["ties"])
    open_pins = check_open_outputs(netlist, clusters, groups["open outputs"])
    flops = check_scan_and_clock(netlist, clusters, groups["no scan or clock"])
    fixed, keepouts = check_placement(layout, floorplan, clusters, groups["placement"])
    listed = check_table(args.table, layout, floorplan, clusters, groups["table"])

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
    failed = []
    for group, problems in groups.items():
        print(f"  {group:16s} {'ok' if not problems else 'FAIL'}: {figures[group]}")
        for problem in problems[:20]:
            print(f"      {problem}")
        if len(problems) > 20:
            print(f"      and {len(problems) - 20} more")
        if problems:
            failed.append(group)
    verdict = "FAIL" if failed else "PASS"
    detail = f"failed {', '.join(failed)}; " if failed else ""
    print(f"{verdict} spares: {detail}{len(clusters)} clusters, worst radius {worst:.2f} um (limit {RADIUS:.0f}) "
          f"over {sites} sites")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"  {type(error).__name__}: {error}")
        print("FAIL spares: the check stopped on an error")
        sys.exit(1)
