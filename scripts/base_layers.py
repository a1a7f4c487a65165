#!/usr/bin/env python3
"""Digests of every layer of a GDS, and the check that a metal-only change keeps the base layers of a table."""

import argparse
import hashlib
import multiprocessing
import os
import pathlib
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

INTERCONNECT = {"Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
                "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"}
COLUMNS = ["layer", "datatype", "name", "class", "polygons", "texts", "area_um2", "sha256"]
JOIN_CHUNK = 200000            # lines hashed per update, to bound the memory of the join

# Filled before the worker processes fork, so that each worker shares the layouts read by the parent.
LAYOUTS = []


class BaseLayerError(Exception):
    pass


# LAYER NAMES
# The names come from the PDK's KLayout layer properties. A datatype that the kit does not name takes
# its layer's name, so that every datatype of an interconnect layer is classed with it.
def read_layer_names(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise BaseLayerError(f"cannot read the layer properties {path}: {error}")
    names = {}
    for properties in root.iter("properties"):
        name = (properties.findtext("name") or "").strip()
        source = (properties.findtext("source") or "").strip()
        layer, slash, datatype = source.partition("/")
        if name and slash and layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    if not names:
        raise BaseLayerError(f"no layer names in {path}")
    return names


def layer_name(names, layer, datatype):
    if (layer, datatype) in names:
        return names[(layer, datatype)]
    same_layer = sorted(name for (number, _), name in names.items() if number == layer)
    if same_layer:
        return f"{same_layer[0].split('.')[0]}.{datatype}"
    return f"unnamed.{layer}.{datatype}"


def layer_class(name):
    return "interconnect" if name.split(".")[0] in INTERCONNECT else "base"


# READING
def read_gds(path, top_name):
    path = pathlib.Path(path)
    if not path.is_file():
        raise BaseLayerError(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise BaseLayerError(f"cannot read {path}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top_name]:
        raise BaseLayerError(f"{path} has top cells {tops}, expected only {top_name}")
    return layout, layout.cell(top_name)


# How often each cell occurs in the flattened top cell, arrays counted element by element.
def flat_counts(layout, top):
    counts = {top.cell_index(): 1}
    for cell_index in layout.each_cell_top_down():
        count = counts.get(cell_index, 0)
        if not count:
            continue
        for instance in layout.cell(cell_index).each_inst():
            size = instance.na * instance.nb if instance.is_regular_array() else 1
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + count * size
    return counts


def layer_tasks(which, names, classes):
    layout, top = LAYOUTS[which]["layout"], LAYOUTS[which]["top"]
    tasks = []
    for layer_index in layout.layer_indexes():
        info = layout.get_info(layer_index)
        name = layer_name(names, info.layer, info.datatype)
        if layer_class(name) not in classes:
            continue
        size = db.Region(top.begin_shapes_rec(layer_index)).count() + db.Texts(top.begin_shapes_rec(layer_index)).count()
        if size:
            tasks.append((size, which, layer_index, name))
    return tasks


# DIGEST OF ONE LAYER
# A merge of the flattened layers took about nine minutes for one GDS, so the digest is taken over the
# unmerged polygons instead. KLayout normalises each polygon (hull from its lowest point, clockwise,
# redundant points removed) and prints it in database units. Sorting those strings makes the digest
# independent of the hierarchy and of shape order, while a split, duplicated or moved shape changes it.
def sorted_items(text, count, separator, strip_head, strip_tail):
    if not count:
        return []
    items = text[strip_head:len(text) - strip_tail].split(separator)
    if len(items) != count:
        raise BaseLayerError(f"{len(items)} shapes printed, {count} expected")
    items.sort()
    return items


def update(digest, lines):
    for start in range(0, len(lines), JOIN_CHUNK):
        digest.update(("\n".join(lines[start:start + JOIN_CHUNK]) + "\n").encode())


def layer_record(task):
    _, which, layer_index, name = task
    layout, top, counts = LAYOUTS[which]["layout"], LAYOUTS[which]["top"], LAYOUTS[which]["counts"]
    info = layout.get_info(layer_index)

    polygons = db.Region(top.begin_shapes_rec(layer_index))
    polygons.merged_semantics = False
    polygon_count = polygons.count()
    polygon_lines = sorted_items(polygons.to_s(polygon_count + 1), polygon_count, ");(", 1, 1)
    del polygons

    # Texts print as ('string',transformation) s=size, and a quote inside a string is escaped.
    texts = db.Texts(top.begin_shapes_rec(layer_index))
    text_count = texts.count()
    text_lines = sorted_items(texts.to_s(text_count + 1), text_count, ";('", 2, 0)
    del texts

    digest = hashlib.sha256()
    update(digest, polygon_lines)
    digest.update(b"texts\n")
    update(digest, text_lines)

    # Drawn area, the sum of polygon areas with overlaps counted each time, taken cell by cell.
    area = 0
    for cell_index, count in counts.items():
        shapes = layout.cell(cell_index).shapes(layer_index)
        if not shapes.is_empty():
            region = db.Region(shapes)
            region.merged_semantics = False
            area += count * region.area()

    return {"layer": str(info.layer), "datatype": str(info.datatype), "name": name, "class": layer_class(name),
            "polygons": str(polygon_count), "texts": str(text_count),
            "area_um2": f"{area * layout.dbu * layout.dbu:.6f}", "sha256": digest.hexdigest(), "which": which}


def layer_records(paths, top_name, names, classes, jobs):
    LAYOUTS.clear()
    for path in paths:
        layout, top = read_gds(path, top_name)
        LAYOUTS.append({"layout": layout, "top": top, "counts": flat_counts(layout, top)})
    tasks = []
    for which in range(len(paths)):
        tasks += layer_tasks(which, names, classes)
    tasks.sort(key=lambda task: -task[0])
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        records = list(pool.imap_unordered(layer_record, tasks))
    per_file = [{} for _ in paths]
    for record in records:
        per_file[record.pop("which")][(int(record["layer"]), int(record["datatype"]))] = record
    return per_file, [LAYOUTS[which]["layout"].dbu for which in range(len(paths))]


# TABLE FILE
def write_table(path, records, source, top_name, dbu):
    path = pathlib.Path(path)
    path.parent.mkdir(parents=True, exist_ok=True)
    lines = [f"# generated by scripts/base_layers.py table from {source}",
             f"# top cell {top_name} flattened, dbu {dbu:g} um, area_um2 is the sum of polygon areas, sha256 is taken "
             "over the sorted polygon strings in dbu and then the sorted texts",
             "\t".join(COLUMNS)]
    lines += ["\t".join(records[key][column] for column in COLUMNS) for key in sorted(records)]
    path.write_text("\n".join(lines) + "\n")


def read_table(path):
    try:
        lines = [line for line in pathlib.Path(path).read_text().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        raise BaseLayerError(f"cannot read the table {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        raise BaseLayerError(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    records = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0].isdigit() or not fields[1].isdigit():
            raise BaseLayerError(f"{path}: bad row '{line}'")
        records[(int(fields[0]), int(fields[1]))] = dict(zip(COLUMNS, fields))
    return records


def label(record):
    return f"{record['name']} ({record['layer']}/{record['datatype']})"


def differences(before, after):
    found = []
    for column, unit in (("polygons", ""), ("texts", ""), ("area_um2", " um2")):
        if before[column] != after[column]:
            found.append(f"{column.split('_')[0]} {before[column]} -> {after[column]}{unit}")
    if before["sha256"] != after["sha256"]:
        found.append(f"digest {before['sha256'][:12]} -> {after['sha256'][:12]}")
    return found


# MODES
def table_mode(args, names):
    start = time.monotonic()
    (records,), (dbu,) = layer_records([args.gds], args.top, names, {"base", "interconnect"}, args.jobs)
    write_table(args.table, records, args.source or pathlib.Path(args.gds).name, args.top, dbu)
    base = [record["name"] for record in records.values() if record["class"] == "base"]
    print(f"wrote {args.table}: {len(records)} layers of {args.gds}, {len(base)} of them base "
          f"({', '.join(sorted(base))}), {time.monotonic() - start:.0f} s")
    return 0


def check_mode(args, names):
    start = time.monotonic()
    table = {key: record for key, record in read_table(args.table).items() if layer_class(record["name"]) == "base"}
    if not table:
        raise BaseLayerError(f"{args.table} holds no base layer")
    (records,), _ = layer_records([args.gds], args.top, names, {"base"}, args.jobs)
    problems = []
    for key in sorted(set(table) | set(records)):
        if key not in records:
            problems.append(f"{label(table[key])} is in the table but not in {args.gds}")
        elif key not in table:
            problems.append(f"{label(records[key])} is in {args.gds} but not in the table")
        else:
            found = differences(table[key], records[key])
            if found:
                problems.append(f"{label(records[key])} differs: {', '.join(found)}")
    for problem in problems:
        print(f"FAIL base_layers: {problem}")
    if problems:
        return 1
    polygons = sum(int(record["polygons"]) for record in records.values())
    print(f"PASS base_layers: {len(records)} base layers of {args.gds} ({polygons} polygons) match {args.table}, "
          f"{time.monotonic() - start:.0f} s")
    return 0


def compare_mode(args, names):
    start = time.monotonic()
    (before, after), _ = layer_records([args.before, args.after], args.top, names, {"base", "interconnect"}, args.jobs)
    empty = {"polygons": "0", "texts": "0", "area_um2": "0.000000", "sha256": "-"}
    rows = []
    unchanged = {"base": 0, "interconnect": 0}
    for key in sorted(set(before) | set(after)):
        old = before.get(key) or dict(after[key], **empty)
        new = after.get(key) or dict(before[key], **empty)
        if old["sha256"] == new["sha256"]:
            unchanged[old["class"]] += 1
            continue
        rows.append([label(old), old["class"], old["polygons"], new["polygons"], old["texts"], new["texts"],
                     old["area_um2"], new["area_um2"]])

    print(f"layers of {args.after} against {args.before}")
    print()
    if rows:
        header = ["layer", "class", "polygons before", "polygons after", "texts before", "texts after",
                  "area before (um2)", "area after (um2)"]
        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        rule = "  ".join("=" * width for width in widths)
        print(rule)
        print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
        print(rule)
        for row in rows:
            print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
        print(rule)
        print()
    changed_base = [row[0] for row in rows if row[1] == "base"]
    print(f"changed: {len(rows)} layers, unchanged: {unchanged['base']} base and {unchanged['interconnect']} "
          f"interconnect layers, {time.monotonic() - start:.0f} s")
    print(f"base layers changed: {', '.join(changed_base) if changed_base else 'none'}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", default="vaduz_hist")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--layer-properties", default=os.path.join(
        os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech", "klayout", "tech", "sg13g2.lyp"))
    modes = parser.add_subparsers(dest="mode", required=True)
    table = modes.add_parser("table", help="write the digest of every layer of a GDS")
    table.add_argument("gds")
    table.add_argument("table")
    table.add_argument("--source", help="what the GDS is, for the table's first line")
    check = modes.add_parser("check", help="fail unless every base layer of a GDS equals the table")
    check.add_argument("gds")
    check.add_argument("table")
    compare = modes.add_parser("compare", help="list the layers that differ between two GDS")
    compare.add_argument("before")
    compare.add_argument("after")
    args = parser.parse_args()

    prefix = "FAIL base_layers" if args.mode == "check" else f"FAIL base_layers {args.mode}"
    try:
        names = read_layer_names(args.layer_properties)
        mode = {"table": table_mode, "check": check_mode, "compare": compare_mode}[args.mode]
        return mode(args, names)
    except BaseLayerError as error:
        print(f"{prefix}: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
