#!/usr/bin/env python3
"""Setup endpoints of a routed layout by path class and by spare region, from flow/report_endpoints.tcl."""

import argparse
import collections
import csv
import math
import re
import sys

CLASSES = (
    ("SRAM read into the bank word register", r"u_sram\.u_macro$", r"\.u_word\["),
    ("SRAM read, other", r"u_sram\.u_macro$", r""),
    ("into an SRAM pin", r"", r"u_sram\.u_macro/"),
    ("bank pipeline", r"^g_bank\[", r"^g_bank\["),
    ("dispatch and queues into a bank", r"^u_dispatch\.", r"^g_bank\["),
    ("lane FIFO read and window table into dispatch", r"^(u_lane_[ab]_fifo|u_window_table)\.", r"^u_dispatch\."),
    ("dispatch and queues", r"^u_dispatch\.", r"^u_dispatch\."),
    ("bank into the readout gather", r"^g_bank\[", r"^u_readout\."),
    ("readout", r"^u_readout\.", r"^u_readout\."),
    ("readout into the stream stage", r"^u_readout\.", r"^u_stream_out\."),
    ("stream stage", r"^u_stream_out\.", r""),
    ("frame control", r"^u_frame_ctrl\.", r""),
)


class EndpointError(Exception):
    pass


def read_endpoints(path):
    endpoints = []
    header = None
    ended = False
    period = None
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if line.startswith("# end,"):
                ended = True
                continue
            if line.startswith("#"):
                match = re.search(r"core period ([\d.]+) ns", line)
                if match:
                    period = float(match[1])
                continue
            fields = line.split("\t")
            if header is None:
                header = fields
                if header != ["slack_ns", "endpoint", "startpoint", "x_um", "y_um"]:
                    raise EndpointError(f"{path}:{number}: unexpected columns {header}")
                continue
            if len(fields) != 5:
                raise EndpointError(f"{path}:{number}: {len(fields)} fields")
            try:
                slack = float(fields[0])
                place = (float(fields[3]), float(fields[4])) if fields[3] else None
            except ValueError:
                raise EndpointError(f"{path}:{number}: not a number in {line!r}")
            endpoints.append((slack, fields[1], fields[2], place))
    if not ended:
        raise EndpointError(f"{path}: the report is cut short")
    if not endpoints:
        raise EndpointError(f"{path}: no endpoint")
    return endpoints, period


def read_regions(path):
    clusters = []
    with open(path) as table:
        rows = csv.DictReader(line for line in table if not line.startswith("#"))
        for row in rows:
            clusters.append((row["area"], float(row["x0"]), float(row["y0"]), float(row["x1"]), float(row["y1"])))
    if not clusters:
        raise EndpointError(f"{path}: no spare cluster")
    return clusters


def region_of(place, clusters):
    if place is None:
        return "ports"
    x, y = place
    best = None
    for area, x0, y0, x1, y1 in clusters:
        distance = math.hypot(max(x0 - x, 0, x - x1), max(y0 - y, 0, y - y1))
        if best is None or distance < best[0]:
            best = (distance, area)
    return re.sub(r"channel\d$", "channels", best[1])


def class_of(start, end):
    for name, start_pattern, end_pattern in CLASSES:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    unit = lambda name: re.sub(r"^g_bank\[\d+\]", "g_bank[*]", name.split(".")[0].split("/")[0])
    return f"{unit(start)} into {unit(end)}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="flow/report_endpoints.tcl's table")
    parser.add_argument("--clusters", required=True, help="spare cluster table")
    parser.add_argument("--under", type=float, default=0.9, help="list endpoints under this slack, ns")
    parser.add_argument("--wire-budget", type=float, default=0.25, help="wire delay to a spare 200 um away, ns")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        endpoints, period = read_endpoints(args.report)
        clusters = read_regions(args.clusters)
    except (EndpointError, OSError, KeyError, ValueError) as error:
        print(f"FAIL endpoint-classes: {error}")
        return 1

    classes = collections.defaultdict(list)
    regions = collections.defaultdict(list)
    for slack, end, start, place in endpoints:
        regions[region_of(place, clusters)].append(slack)
        if slack < args.under:
            classes[class_of(start, end)].append((slack, end, start))

    lines = [f"Setup endpoints at a core period of {period} ns, func mode, from {args.report}", ""]
    lines.append(f"By region: worst slack, endpoints under {args.under} ns, and what is left after "
                 f"{args.wire_budget} ns of wire to a spare 200 um away")
    lines.append(f"{'region':10s} {'endpoints':>9s} {'worst':>8s} {'under':>6s} {'after wire':>10s}")
    for region in sorted(regions):
        values = regions[region]
        worst = min(values)
        under = sum(1 for value in values if value < args.under)
        lines.append(f"{region:10s} {len(values):9d} {worst:8.3f} {under:6d} {worst - args.wire_budget:10.3f}")
    lines.append("")
    lines.append(f"By class, endpoints under {args.under} ns")
    lines.append(f"{'class':48s} {'count':>5s} {'worst':>8s}  worst endpoint")
    for name, members in sorted(classes.items(), key=lambda item: min(item[1])[0]):
        slack, end, start = min(members)
        lines.append(f"{name:48s} {len(members):5d} {slack:8.3f}  {end} from {start}")
    total = sum(len(members) for members in classes.values())
    lines.append(f"{'total':48s} {total:5d}")
    text = "\n".join(lines) + "\n"
    with open(args.out, "w") as out:
        out.write(text)
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
