#!/usr/bin/env python3
"""Read the abstract LEF back against the merged GDS: outline, signal pins, supply pins and obstructions."""

import argparse
import re
import sys

import klayout.db as db

# The design's top module, which names its views: set from --design
DESIGN = None
METALS = ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1")
SOC_LAYER = "TopMetal2"
SUPPLIES = {"VDD": "POWER", "VSS": "GROUND"}


class AbstractError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise AbstractError(f"{path}: {error.strerror}")


# LAYER MAP
def read_layer_map(path):
    """GDS layer and datatype of each layer's drawing, pins and pin names, and of the die area."""
    layers = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != 4 or line.startswith("#") or not fields[2].isdigit():
            continue
        name, purposes, number, datatype = fields[0], fields[1].split(","), int(fields[2]), int(fields[3])
        if name == "NAME":
            layers.setdefault(purposes[0].split("/")[0], {})["label"] = (number, datatype)
        elif name == "DIEAREA":
            layers["DIEAREA"] = {"boundary": (number, datatype)}
        elif "NET" in purposes or purposes == ["VIA"]:
            layers.setdefault(name, {})["drawing"] = (number, datatype)
        elif purposes == ["PIN", "LEFPIN"]:
            layers.setdefault(name, {})["pin"] = (number, datatype)
    for metal in METALS + (SOC_LAYER,):
        for purpose in ("drawing", "pin", "label"):
            if purpose not in layers.get(metal, {}):
                raise AbstractError(f"{path}: no {purpose} layer for {metal}")
    if "drawing" not in layers.get("TopVia1", {}):
        raise AbstractError(f"{path}: no TopVia1 layer")
    if "DIEAREA" not in layers:
        raise AbstractError(f"{path}: no die area layer")
    return layers


# LEF
def lef_boxes(body):
    boxes = []
    layer = None
    for line in body.splitlines():
        named = re.match(r"\s*LAYER (\S+) ;", line)
        if named:
            layer = named.group(1)
            continue
        rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if rect:
            if layer is None:
                raise AbstractError(f"a RECT before any LAYER: {line.strip()}")
            boxes.append((layer, tuple(round(float(value) * 1000) for value in rect.groups())))
        elif re.match(r"\s*(POLYGON|VIA)\b", line):
            raise AbstractError(f"shape not read: {line.strip()}")
    return boxes


def read_lef(path):
    text = read_text(path)
    macro = re.search(rf"^MACRO {DESIGN}\s*\n(.*?)^END {DESIGN}\s*$", text, re.M | re.S)
    if not macro:
        raise AbstractError(f"{path}: no macro {DESIGN}")
    body = macro.group(1)
    units = re.search(r"DATABASE MICRONS (\d+)", text)
    if not units or units.group(1) != "1000":
        raise AbstractError(f"{path}: database units are not 1000 per micron")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        raise AbstractError(f"{path}: no SIZE")
    origin = re.search(r"^\s*ORIGIN (\S+) (\S+) ;", body, re.M)
    foreign = re.search(r"^\s*FOREIGN \S+ (\S+) (\S+) ;", body, re.M)
    offsets = [(float(found.group(1)), float(found.group(2))) for found in (origin, foreign) if found]
    if any(offset != (0.0, 0.0) for offset in offsets):
        raise AbstractError(f"{path}: the origin or foreign point is not 0 0")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE (\S+) ;", pin.group(2), re.M)
        pins[pin.group(1)] = {"use": use.group(1) if use else "SIGNAL", "boxes": lef_boxes(pin.group(2))}
    obstruction = re.search(r"^  OBS\n(.*?)^  END\s*$", body, re.M | re.S)
    return {"size": tuple(round(float(value) * 1000) for value in size.groups()), "pins": pins,
            "obstructions": lef_boxes(obstruction.group(1)) if obstruction else [], "text": text}


def netlist_ports(path):
    text = read_text(path)
    header = re.search(rf"^module {DESIGN}\s*\(", text, re.M)
    if not header:
        raise AbstractError(f"{path}: no module {DESIGN}")
    body = text[header.end():text.find("endmodule", header.end())]
    ports = set()
    for width, name in re.findall(r"^\s*(?:input|output|inout)\s+(?:\[(\d+):\d+\]\s+)?(\w+)\s*;", body, re.M):
        ports |= {name} if not width else {f"{name}[{bit}]" for bit in range(int(width) + 1)}
    return ports


# GDS
def layer_index(layout, layers, name, purpose):
    number, datatype = layers[name][purpose]
    return layout.find_layer(number, datatype)


def shapes_on(cell, index):
    return [] if index is None else list(cell.shapes(index).each())


def supply_nets(layout, top, layers):
    """Net name of each TopMetal1 pin shape, traced through TopMetal1, TopVia1 and Metal5 in every cell."""
    extraction = db.LayoutToNetlist(db.RecursiveShapeIterator(layout, top, []))
    metal5 = extraction.make_layer(layer_index(layout, layers, "Metal5", "drawing"), "metal5")
    via = extraction.make_layer(layer_index(layout, layers, "TopVia1", "drawing"), "topvia1")
    top_metal = extraction.make_layer(layer_index(layout, layers, "TopMetal1", "drawing"), "topmetal1") + \
        extraction.make_layer(layer_index(layout, layers, "TopMetal1", "pin"), "topmetal1_pin")
    extraction.register(top_metal, "topmetal1_all")
    labels = extraction.make_text_layer(layer_index(layout, layers, "TopMetal1", "label"), "labels")
    for layer in (metal5, via, top_metal):
        extraction.connect(layer)
    extraction.connect(metal5, via)
    extraction.connect(via, top_metal)
    extraction.connect(top_metal, labels)
    extraction.extract_netlist()
    return lambda box: getattr(extraction.probe_net(top_metal, db.Point(box.center().x, box.center().y)), "name", None)


def main():
    global DESIGN
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="top module, which names the views")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    DESIGN = args.design

    failures = []
    lines = [f"Abstract LEF {args.lef} read against GDS {args.gds}", ""]
    try:
        layers = read_layer_map(args.layer_map)
        lef = read_lef(args.lef)
        ports = netlist_ports(args.netlist)
        layout = db.Layout()
        layout.read(args.gds)
    except (AbstractError, RuntimeError) as error:
        print(f"  {error}")
        print("FAIL check-abstract: the views cannot be read")
        return 1
    if abs(layout.dbu - 0.001) > 1e-12:
        failures.append(f"GDS database unit is {layout.dbu} um, not 0.001")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [DESIGN]:
        print(f"  GDS top cells are {tops}, not {DESIGN} alone")
        print("FAIL check-abstract: no single top cell")
        return 1
    top = layout.top_cell()

    # OUTLINE
    boundary = shapes_on(top, layer_index(layout, layers, "DIEAREA", "boundary"))
    width, height = lef["size"]
    if len(boundary) != 1 or not boundary[0].is_box():
        failures.append(f"GDS has {len(boundary)} die area shapes, not one box")
    else:
        box = boundary[0].box
        if (box.left, box.bottom, box.right, box.top) != (0, 0, width, height):
            failures.append(f"outline: LEF SIZE {width / 1000} x {height / 1000} um at 0 0, GDS die area {box}")
    drawn = top.bbox()
    if not db.Box(0, 0, width, height).contains(drawn.p1) or not db.Box(0, 0, width, height).contains(drawn.p2):
        failures.append(f"GDS shapes reach {drawn}, beyond the outline")
    lines.append(f"outline: LEF SIZE {width / 1000:.2f} x {height / 1000:.2f} um, GDS die area"
                 f" {boundary[0].box if boundary else 'missing'}")

    # SIGNAL PINS
    gds_pins = {}
    labels = {}
    for metal in METALS:
        for shape in shapes_on(top, layer_index(layout, layers, metal, "pin")):
            gds_pins.setdefault(metal, set()).add(shape.box if shape.is_box() else shape.bbox())
        for shape in shapes_on(top, layer_index(layout, layers, metal, "label")):
            if shape.is_text():
                labels.setdefault(shape.text.string, []).append((metal, db.Point(shape.text.x, shape.text.y)))
    signal_pins = {name: pin for name, pin in lef["pins"].items() if name not in SUPPLIES}
    for port in sorted(ports - set(signal_pins)):
        failures.append(f"port {port} has no LEF pin")
    for name in sorted(set(signal_pins) - ports):
        failures.append(f"LEF pin {name} is no port of the netlist")
    layer_counts = {}
    for name, pin in sorted(signal_pins.items()):
        if not pin["boxes"]:
            failures.append(f"pin {name} has no shape")
        for metal, values in pin["boxes"]:
            box = db.Box(*values)
            layer_counts[metal] = layer_counts.get(metal, 0) + 1
            if metal not in METALS:
                failures.append(f"pin {name} is on {metal}")
            elif box not in gds_pins.get(metal, set()):
                failures.append(f"pin {name}: LEF {metal} shape {box} is no pin shape in the GDS")
            elif not any(label_layer == metal and box.contains(point) for label_layer, point in labels.get(name, [])):
                failures.append(f"pin {name}: the GDS shape {box} on {metal} carries no label {name}")
    for name, places in sorted(labels.items()):
        if name in SUPPLIES:
            continue
        for metal, point in places:
            if name not in signal_pins or not any(layer == metal and db.Box(*values).contains(point)
                                                  for layer, values in signal_pins[name]["boxes"]):
                failures.append(f"GDS label {name} on {metal} at {point} lies in no LEF shape of that pin")
    lines.append(f"signal pins: {len(signal_pins)} in the LEF, {len(ports)} ports in the netlist, shapes on "
                 + ", ".join(f"{metal} {count}" for metal, count in sorted(layer_counts.items())))

    # SUPPLY PINS
    net_of = supply_nets(layout, top, layers)
    stripes = gds_pins.get("TopMetal1", set())
    supply_boxes = set()
    for name, use in SUPPLIES.items():
        pin = lef["pins"].get(name)
        if pin is None:
            failures.append(f"no supply pin {name}")
            continue
        if pin["use"] != use:
            failures.append(f"{name} is USE {pin['use']}, not {use}")
        for metal, values in pin["boxes"]:
            box = db.Box(*values)
            supply_boxes.add(box)
            if metal != "TopMetal1":
                failures.append(f"supply pin {name} has a shape on {metal}")
            elif box not in stripes:
                failures.append(f"supply pin {name}: {box} is no TopMetal1 pin shape in the GDS")
            elif net_of(box) != name:
                failures.append(f"supply pin {name}: the GDS stripe {box} belongs to {net_of(box) or 'no named net'}")
        lines.append(f"supply pin {name}: {len(pin['boxes'])} TopMetal1 stripes")
    for box in sorted(stripes - supply_boxes, key=str)[:5]:
        failures.append(f"GDS TopMetal1 pin shape {box} is in no LEF supply pin")

    # OBSTRUCTIONS
    # Every GDS shape on a metal must lie under the LEF's obstructions or pins of that metal. A placed
    # cell counts with the box around its shapes on that layer, which can only make the test harder.
    obstruction_layers = sorted({metal for metal, _ in lef["obstructions"]})
    if obstruction_layers != sorted(METALS):
        failures.append(f"obstructions are on {', '.join(obstruction_layers) or 'no layer'},"
                        f" not on {', '.join(METALS)}")
    instances = list(top.each_inst())
    for metal in METALS:
        index = layer_index(layout, layers, metal, "drawing")
        if index is None:
            continue
        cover = db.Region([db.Box(*values) for layer, values in lef["obstructions"] if layer == metal])
        cover += db.Region([db.Box(*values) for pin in lef["pins"].values()
                            for layer, values in pin["boxes"] if layer == metal])
        boxes = []
        per_cell = {}
        for instance in instances:
            if instance.is_regular_array():
                boxes.append(instance.bbox(index))
                continue
            if instance.cell_index not in per_cell:
                per_cell[instance.cell_index] = layout.cell(instance.cell_index).bbox(index)
            box = per_cell[instance.cell_index]
            if not box.empty():
                boxes.append(box.transformed(instance.cplx_trans))
        drawn = db.Region(top.shapes(index)) + db.Region(boxes)
        uncovered = drawn - cover
        if not uncovered.is_empty():
            failures.append(f"{metal}: {uncovered.count()} GDS shapes lie outside the LEF's obstructions and pins,"
                            f" first {uncovered.bbox()}")
        lines.append(f"obstruction {metal}: {len([1 for layer, _ in lef['obstructions'] if layer == metal])} LEF"
                     f" shapes cover {drawn.count()} GDS shapes and cell boxes, {uncovered.count()} outside")
    for purpose in ("drawing", "pin"):
        index = layer_index(layout, layers, SOC_LAYER, purpose)
        if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
            failures.append(f"the GDS has {SOC_LAYER} shapes, the SoC's layer")
    if SOC_LAYER in lef["text"]:
        failures.append(f"the LEF names {SOC_LAYER}, the SoC's layer")

    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for failure in failures[:12]:
        print(f"  {failure}")
    if failures:
        print(f"FAIL check-abstract: {len(failures)} differences between LEF and GDS ({args.report})")
        return 1
    print(f"PASS check-abstract: outline {width / 1000:.2f} x {height / 1000:.2f} um, {len(signal_pins)} signal pins"
          f" and {len(supply_boxes)} supply stripes agree with the GDS, obstructions Metal1 to TopMetal1 cover it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
