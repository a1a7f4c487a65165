#!/usr/bin/env python3
"""Cells of a placed or routed design by unit, with buffers and inverters apart, for the run records."""

import argparse
import collections
import re
import sys

import power_breakdown
from layout_reader import DEFAULT_LEFS, Layout, LayoutError, Library

REPEATER_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate)")
SKIPPED_CELL = re.compile(r"^sg13g2_(fill|decap|antennanp)")


def count(def_path, prefix):
    power_breakdown.HIER_PREFIX = prefix
    netlist = power_breakdown.Netlist(Layout(def_path, Library([str(path) for path in DEFAULT_LEFS])))
    kinds, _ = power_breakdown.classify(netlist)
    cells = collections.Counter()
    repeaters = collections.Counter()
    for name, component in netlist.layout.components.items():
        if SKIPPED_CELL.match(component.master) or kinds[name] == "macros":
            continue
        unit = power_breakdown.unit_of(name)
        if unit is None:
            if kinds[name] == "clock":
                unit = power_breakdown.attribute_clock(netlist, kinds, name)
            else:
                unit = power_breakdown.attribute_logic(netlist, kinds, name)
        # Banks are summed, and each design's bank count is given in the table's heading.
        unit = re.sub(r"^g_bank\[\d+\]$", "banks", unit)
        unit = re.sub(r"^u_(lane_[ab])_\w+$", r"\1 front end", unit)
        cells[unit] += 1
        if REPEATER_CELL.match(component.master):
            repeaters[unit] += 1
    return cells, repeaters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", nargs=3, action="append", metavar=("NAME", "DEF", "PREFIX"), required=True,
                        help="a column: its name, its DEF and its hierarchy prefix ('' for none)")
    args = parser.parse_args()
    columns = []
    try:
        for name, def_path, prefix in args.design:
            columns.append((name, *count(def_path, prefix)))
    except (LayoutError, OSError, KeyError) as error:
        print(f"FAIL unit cells: {error}")
        return 1
    units = sorted(set().union(*(cells for _, cells, _ in columns)),
                   key=lambda unit: (-max(cells[unit] for _, cells, _ in columns), unit))
    header = ["unit"] + [f"{name} cells (buf/inv)" for name, _, _ in columns]
    rows = [[unit] + [f"{cells[unit]:,} ({repeaters[unit]:,})" for _, cells, repeaters in columns] for unit in units]
    rows.append(["total"] + [f"{sum(cells.values()):,} ({sum(repeaters.values()):,})" for _, cells, repeaters in columns])
    widths = [max(len(row[index]) for row in [header] + rows) for index in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width) for index, (cell, width) in enumerate(zip(row, widths))))
    return 0


if __name__ == "__main__":
    sys.exit(main())
