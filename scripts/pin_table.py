#!/usr/bin/env python3
"""Write the pin table of the integration notes from the routed DEF, or hold an abstract LEF's pins to it."""
import argparse
import re
import sys

SIDE_ORDER = ("north", "east", "south", "west")
TRANSFORMS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (-y, -x),
    "FE": lambda x, y: (y, x),
}


def fail(message):
    sys.exit(f"pin_table: {message}")


def um(value):
    return f"{value:,.2f}"


# DEF READING
def read_pins(def_path):
    text = open(def_path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{def_path} lacks UNITS, a rectangular DIEAREA or the PINS section")
    scale = int(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        head = re.match(r"(\S+) \+ NET (\S+)", entry)
        if not head:
            fail(f"pin entry not understood: {entry[:60].strip()!r}")
        use = re.search(r"\+ USE (\w+)", entry)
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        ports = re.split(r"\+ PORT\b", entry)
        ports = ports[1:] if len(ports) > 1 else ports
        shapes = []
        for port in ports:
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                fail(f"pin {head.group(1)} has a port without a placement")
            origin_x, origin_y, orient = int(place.group(1)), int(place.group(2)), place.group(3)
            if orient not in TRANSFORMS:
                fail(f"pin {head.group(1)} has orientation {orient}")
            rects = re.findall(r"\+ LAYER (\S+)(?: MASK \d+)?(?: (?:SPACING|DESIGNRULEWIDTH) \d+)?"
                               r" \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            if not rects:
                fail(f"pin {head.group(1)} has a port without a shape")
            for layer, *corners in rects:
                x0, y0, x1, y1 = (int(value) for value in corners)
                ax, ay = TRANSFORMS[orient](x0, y0)
                bx, by = TRANSFORMS[orient](x1, y1)
                shapes.append((layer, (min(ax, bx) + origin_x) / scale, (min(ay, by) + origin_y) / scale,
                               (max(ax, bx) + origin_x) / scale, (max(ay, by) + origin_y) / scale))
        pins.append({
            "name": head.group(1),
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "",
            "shapes": shapes,
        })
    if len(pins) != int(section.group(1)):
        fail(f"PINS declares {section.group(1)} pins, {len(pins)} were read")
    return die_box, pins


# LEF READING
# An abstract LEF of the block: its origin at 0 0 (the abstract read-back checks that), so the die is
# its SIZE, and each pin a list of rectangles on named layers.
def read_lef_pins(lef_path):
    try:
        text = open(lef_path).read()
    except OSError as error:
        fail(f"{lef_path}: {error.strerror}")
    macros = re.findall(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S)
    if len(macros) != 1:
        fail(f"{lef_path} holds {len(macros)} macros, not one")
    body = macros[0][1]
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        fail(f"{lef_path} has no SIZE")
    die_box = (0.0, 0.0, float(size.group(1)), float(size.group(2)))
    pins = []
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        use = re.search(r"^\s*USE (\w+) ;", pin, re.M)
        direction = re.search(r"^\s*DIRECTION (\w+) ;", pin, re.M)
        shapes = []
        layer = None
        for line in pin.splitlines():
            named = re.match(r"\s*LAYER (\S+) ;", line)
            rect = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if named:
                layer = named.group(1)
            elif rect:
                if layer is None:
                    fail(f"pin {name} has a RECT before any LAYER")
                x0, y0, x1, y1 = (float(value) for value in rect.groups())
                shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif re.match(r"\s*(POLYGON|VIA)\b", line):
                fail(f"pin {name}: shape not read: {line.strip()}")
        if not shapes:
            fail(f"pin {name} has no shape")
        pins.append({"name": name, "use": use.group(1) if use else "SIGNAL",
                     "direction": direction.group(1) if direction else "", "shapes": shapes})
    if not pins:
        fail(f"{lef_path} has no pins")
    return die_box, pins


# SIGNAL PINS
def side_of(shape, die_box):
    _, x0, y0, x1, y1 = shape
    die_x0, die_y0, die_x1, die_y1 = die_box
    sides = [side for side, touches in (("west", abs(x0 - die_x0) < 1e-6), ("east", abs(x1 - die_x1) < 1e-6),
                                        ("south", abs(y0 - die_y0) < 1e-6), ("north", abs(y1 - die_y1) < 1e-6))
             if touches]
    return sides[0] if len(sides) == 1 else None


def split_name(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def run_length(pins, start, period):
    """Pins from start that form period interleaved buses, each stepping one bit per pin, at one pitch."""
    names = [split_name(pin["name"]) for pin in pins]
    head = names[start:start + period]
    if len(head) < period or any(index is None for _, index in head) or \
            len({base for base, _ in head}) < period or len({index for _, index in head}) > 1:
        return 1
    length = 1
    pitch = step = None
    for position in range(start + 1, len(pins)):
        gap = pins[position]["position"] - pins[position - 1]["position"]
        if pins[position]["layer"] != pins[start]["layer"] or (pitch is not None and abs(gap - pitch) > 1e-6):
            break
        pitch = gap
        if position - start >= period:
            base, index = names[position]
            earlier_base, earlier_index = names[position - period]
            if index is None or base != earlier_base or abs(index - earlier_index) != 1 or \
                    (step is not None and index - earlier_index != step):
                break
            step = index - earlier_index
        length += 1
    complete = length - length % period
    return complete if complete >= 2 * period else 1


def group_side(pins):
    rows = []
    start = 0
    while start < len(pins):
        length = max(run_length(pins, start, period) for period in (1, 2))
        rows.append(pins[start:start + length])
        start += length
    return rows


def describe(run):
    if len(run) == 1:
        return f"``{run[0]['name']}``"
    buses = {}
    for pin in run:
        base, index = split_name(pin["name"])
        buses.setdefault(base, []).append(index)
    parts = [f"``{base}[{indices[0]}]`` to ``[{indices[-1]}]``" for base, indices in buses.items()]
    if len(parts) == 1:
        return parts[0]
    return " and ".join(parts) + ", alternating"


def signal_table(pins, die_box):
    by_side = {side: [] for side in SIDE_ORDER}
    for pin in pins:
        if len(pin["shapes"]) != 1:
            fail(f"signal pin {pin['name']} has {len(pin['shapes'])} shapes")
        shape = pin["shapes"][0]
        side = side_of(shape, die_box)
        if side is None:
            fail(f"signal pin {pin['name']} does not lie on exactly one die edge")
        layer, x0, y0, x1, y1 = shape
        vertical_edge = side in ("east", "west")
        by_side[side].append({
            "name": pin["name"],
            "layer": layer,
            "position": (y0 + y1) / 2 if vertical_edge else (x0 + x1) / 2,
            "size": (round(x1 - x0, 3), round(y1 - y0, 3)),
        })

    lines = [
        ".. list-table:: Signal pins (positions are pin centres along the edge, from the die's south-west corner)",
        "   :header-rows: 1",
        "   :widths: 10 44 12 22 12",
        "",
        "   * - Side",
        "     - Pins",
        "     - Layer",
        "     - Position (um)",
        "     - Pitch (um)",
    ]
    sizes = {}
    for side in SIDE_ORDER:
        # North and south run west to east, east and west run north to south.
        ordered = sorted(by_side[side], key=lambda pin: pin["position"])
        if side in ("east", "west"):
            for pin in ordered:
                pin["position"] = -pin["position"]
            ordered.sort(key=lambda pin: pin["position"])
        for run in group_side(ordered):
            positions = [abs(pin["position"]) for pin in run]
            where = um(positions[0]) if len(run) == 1 else f"{um(positions[0])} to {um(positions[-1])}"
            pitch = um(abs(positions[1] - positions[0])) if len(run) > 1 else ""
            axis = "y" if side in ("east", "west") else "x"
            lines += [f"   * - {side}", f"     - {describe(run)}", f"     - {run[0]['layer']}",
                      f"     - {axis} {where}", f"     - {pitch}"]
        for pin in by_side[side]:
            sizes.setdefault((pin["layer"], pin["size"]), []).append(side)
    return lines, sizes


# SUPPLY PINS
def supply_table(pins):
    lines = [
        ".. list-table:: Supply pins",
        "   :header-rows: 1",
        "   :widths: 8 12 22 38 20",
        "",
        "   * - Net",
        "     - Layer",
        "     - Shapes",
        "     - Centres (um)",
        "     - Extent (um)",
    ]
    for pin in pins:
        groups = {}
        for layer, x0, y0, x1, y1 in pin["shapes"]:
            upright = (y1 - y0) >= (x1 - x0)
            width = (x1 - x0) if upright else (y1 - y0)
            centre = (x0 + x1) / 2 if upright else (y0 + y1) / 2
            span = (y0, y1) if upright else (x0, x1)
            groups.setdefault((layer, upright, round(width, 3)), []).append((centre, span))
        for (layer, upright, width), members in sorted(groups.items(), key=lambda item: -len(item[1])):
            members.sort()
            centres = [centre for centre, _ in members]
            axis, other = ("x", "y") if upright else ("y", "x")
            steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
            if len(centres) > 2 and len(steps) == 1:
                where = f"{axis} {um(centres[0])} to {um(centres[-1])}, every {um(steps.pop())}"
            else:
                where = f"{axis} " + ", ".join(um(centre) for centre in centres)
            low = min(span[0] for _, span in members)
            high = max(span[1] for _, span in members)
            kind = "upright" if upright else "level"
            lines += [f"   * - ``{pin['name']}``", f"     - {layer}",
                      f"     - {len(members)} {kind}, {um(width)} wide", f"     - {where}",
                      f"     - {other} {um(low)} to {um(high)}"]
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", nargs="?", help="the routed DEF, whose pins make the table")
    parser.add_argument("output", nargs="?", help="the table written")
    parser.add_argument("--lef", help="read the pins of an abstract LEF in place of a DEF")
    parser.add_argument("--check", metavar="TABLE",
                        help="write nothing, and fail unless the pins read give this committed table line for line")
    args = parser.parse_args()
    source = args.lef or args.def_path
    if not source or bool(args.lef) == bool(args.def_path) or bool(args.check) == bool(args.output):
        fail("give a DEF or --lef, and an output or --check")

    die_box, pins = read_lef_pins(args.lef) if args.lef else read_pins(args.def_path)
    supplies = [pin for pin in pins if pin["use"] in ("POWER", "GROUND")]
    signals = [pin for pin in pins if pin["use"] not in ("POWER", "GROUND")]
    if not supplies or not signals:
        fail(f"{source} has {len(supplies)} supply and {len(signals)} signal pins")

    signal_lines, sizes = signal_table(signals, die_box)
    size_notes = []
    for (layer, (width, height)), sides in sorted(sizes.items()):
        edges = [side for side in SIDE_ORDER if side in sides]
        edges = " and ".join(edges) + (" edges" if len(edges) > 1 else " edge")
        size_notes.append(f"{um(width)} x {um(height)} um on {layer} at the {edges}")

    lines = [
        ".. Generated by scripts/pin_table.py from the routed DEF; do not edit.",
        "",
        f"The die is {um(die_box[2] - die_box[0])} x {um(die_box[3] - die_box[1])} um with its origin at the"
        f" south-west corner. Each of the {len(signals)} signal pins is one rectangle touching the die edge:"
        f" {', and '.join(size_notes)}. The supply pins,"
        f" {' and '.join('``' + pin['name'] + '``' for pin in supplies)}, are in the second table.",
        "",
    ]
    lines += signal_lines + [""] + supply_table(supplies) + [""]
    if args.check:
        # The first line names the generator, and every other line must be equal.
        try:
            committed = open(args.check).read().split("\n")
        except OSError as error:
            fail(f"{args.check}: {error.strerror}")
        differences = [(number, mine, theirs) for number, (mine, theirs)
                       in enumerate(zip(lines, committed), start=1) if number > 1 and mine != theirs]
        if len(lines) != len(committed):
            differences.append((min(len(lines), len(committed)) + 1, f"{len(lines)} lines", f"{len(committed)} lines"))
        for number, mine, theirs in differences[:4]:
            print(f"  line {number}: {source} gives {mine.strip()!r}, the table {theirs.strip()!r}")
        if differences:
            print(f"FAIL pin table: the pins of {source} differ from {args.check} in {len(differences)} lines")
            return 1
        print(f"PASS pin table: the {len(signals)} signal and {len(supplies)} supply pins of {source} give"
              f" {args.check}: die {um(die_box[2] - die_box[0])} x {um(die_box[3] - die_box[1])} um, sides, order,"
              " layers, positions and pitches")
        return 0
    with open(args.output, "w") as stream:
        stream.write("\n".join(lines))
    print(f"pin_table: {len(signals)} signal and {len(supplies)} supply pins written to {args.output}")


if __name__ == "__main__":
    sys.exit(main())
