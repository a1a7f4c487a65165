#!/usr/bin/env python3
"""Binning saving and readout cost of each clock gate of a layout, against the same registers in another."""

import argparse
import collections
import pathlib
import re
import sys

ROW = re.compile(r"^(?P<register>\S+)\s+(?P<clock>free|\S+(?: x\d+)?)\s+(?P<flops>\d+)\s+(?P<registers>[\d.]+)\s+"
                 r"(?P<clock_mw>[\d.]+)\s+(?P<logic>[\d.]+)\s+(?P<total>[\d.]+)\s+[\d.]+$")


def read_table(path):
    rows = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = ROW.match(line)
        if match and match["register"] not in ("free", "behind", "total"):
            rows[match["register"]] = (match["clock"], int(match["flops"]), float(match["total"]))
    if not rows:
        raise SystemExit(f"FAIL gate-savings: no register rows in {path}")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="phases folder of the earlier layout")
    parser.add_argument("--after", required=True, help="phases folder of the layout with the gates")
    parser.add_argument("--gates", nargs="+", required=True, help="gate names as the after table gives them")
    args = parser.parse_args()
    tables = {(side, window): read_table(pathlib.Path(folder) / f"readout_registers_{window}.txt")
              for side, folder in (("before", args.before), ("after", args.after))
              for window in ("binning", "readout")}
    sums = collections.defaultdict(lambda: collections.Counter())
    for register, (clock, flops, _) in tables["after", "binning"].items():
        gate = next((name for name in args.gates if clock.startswith(name)), None)
        if gate is None:
            continue
        for side in ("before", "after"):
            for window in ("binning", "readout"):
                row = tables[side, window].get(register)
                if row is None or row[1] != flops:
                    raise SystemExit(f"FAIL gate-savings: {register} is not in the {side} {window} table with {flops} flops")
                sums[gate][side, window] += row[2]
        sums[gate]["flops"] += flops
    missing = [gate for gate in args.gates if gate not in sums]
    if missing:
        raise SystemExit(f"FAIL gate-savings: no registers behind {' '.join(missing)}")
    print(f"{'gate':28s} {'flops':>5s} {'binning before':>14s} {'after':>7s} {'saving':>7s} {'uW/flop':>7s}"
          f" {'readout before':>14s} {'after':>7s} {'cost':>7s} {'uW/flop':>7s}")
    for gate in args.gates:
        total = sums[gate]
        flops = total["flops"]
        saving = total["before", "binning"] - total["after", "binning"]
        cost = total["after", "readout"] - total["before", "readout"]
        print(f"{gate:28s} {flops:5d} {total['before', 'binning']:14.3f} {total['after', 'binning']:7.3f} {saving:7.3f} "
              f"{saving / flops * 1e3:7.2f} {total['before', 'readout']:14.3f} {total['after', 'readout']:7.3f} {cost:+7.3f} "
              f"{cost / flops * 1e3:+7.2f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
