#!/usr/bin/env python3
"""Judge the per-lane capture reports against the lane skew, design point and capture window limits."""

import argparse
import re
import sys

LANES = ("a", "b")
MODES = ("func", "shift")
BITS = 21

TITLE = re.compile(r"^Lane capture at the (\w+) corner$")
FIELD = re.compile(r"^(database|parasitics|libraries): (.+)$")
HEADER = re.compile(r"^lane +mode +bit +port +D_early")
NUMBER = r"(-?\d+\.\d+)"
ROW = re.compile(r"^([ab]) +(func|shift) +(\d+) +(lane_[ab]_data\[\d+\])" + (r" +" + NUMBER) * 10 + r" +(\S+) *$")
UNCERTAINTY = re.compile(r"^uncertainty (lane_[ab]_clk) (func|shift) setup " + NUMBER + " hold " + NUMBER + "$")
SUMMARY_TITLE = re.compile(r"^Summary by lane and mode$")
SUMMARY_HEADER = re.compile(r"^lane +mode +spread +pt_low")
SIGNED = r"([-+]?\d+\.\d+)"
SUMMARY_ROW = re.compile(r"^([ab]) +(func|shift) +" + NUMBER + r" +" + SIGNED + r" +(\d+) +" + SIGNED + r" +(\d+) +"
                         + NUMBER + r" +(\d+) +" + NUMBER + r" +(\d+) +" + NUMBER + r" +" + NUMBER + r" *$")
# The summary is printed to 1 ps, and the check recomputes it from rows that are rounded as well.
SUMMARY_TOLERANCE = 0.0015


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines or not TITLE.match(lines[0]):
        raise ReportError(f"{path}: no title line")
    report = {"corner": TITLE.match(lines[0]).group(1), "rows": {}, "uncertainty": {}, "summary": {}}
    in_tables = False
    for number, line in enumerate(lines[1:], start=2):
        if not in_tables:
            field = FIELD.match(line)
            if field:
                report[field.group(1)] = field.group(2)
                continue
            if not HEADER.match(line):
                continue
            in_tables = True
        if not line.strip() or HEADER.match(line) or SUMMARY_TITLE.match(line) or SUMMARY_HEADER.match(line):
            continue
        summary = SUMMARY_ROW.match(line)
        if summary:
            key = (summary.group(1), summary.group(2))
            if key in report["summary"]:
                raise ReportError(f"{path}:{number}: lane {key[0]} {key[1]} has two summary rows")
            names = ("spread", "low", "low_bit", "high", "high_bit", "setup", "setup_bit", "hold", "hold_bit",
                     "setup_left", "hold_left")
            report["summary"][key] = {name: float(value) if "bit" not in name else int(value)
                                      for name, value in zip(names, summary.group(*range(3, 14)))}
            continue
        row = ROW.match(line)
        if row:
            lane, mode, bit, port = row.group(1), row.group(2), int(row.group(3)), row.group(4)
            values = [float(value) for value in row.group(*range(5, 15))]
            if port != f"lane_{lane}_data[{bit}]":
                raise ReportError(f"{path}:{number}: port {port} on the row of lane {lane} bit {bit}")
            key = (lane, mode, bit)
            if key in report["rows"]:
                raise ReportError(f"{path}:{number}: lane {lane} {mode} bit {bit} appears twice")
            names = ("d_early", "d_late", "ck_early", "ck_late", "point_early", "point_late",
                     "setup", "hold", "setup_slack", "hold_slack")
            report["rows"][key] = dict(zip(names, values), flop=row.group(15))
            continue
        uncertainty = UNCERTAINTY.match(line)
        if uncertainty:
            lane = uncertainty.group(1)[5]
            report["uncertainty"][(lane, uncertainty.group(2))] = (float(uncertainty.group(3)),
                                                                   float(uncertainty.group(4)))
            continue
        raise ReportError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    for field in ("database", "parasitics", "libraries"):
        if field not in report:
            raise ReportError(f"{path}: no {field} line")
    for lane in LANES:
        for mode in MODES:
            missing = [bit for bit in range(BITS) if (lane, mode, bit) not in report["rows"]]
            if missing:
                raise ReportError(f"{path}: lane {lane} {mode} lacks bits {missing}")
            if (lane, mode) not in report["uncertainty"]:
                raise ReportError(f"{path}: lane {lane} {mode} has no uncertainty line")
            if (lane, mode) not in report["summary"]:
                raise ReportError(f"{path}: lane {lane} {mode} has no summary row")
    return report


def judge(report, args):
    corner = report["corner"]
    figures = []
    failures = []
    for lane in LANES:
        for mode in MODES:
            rows = [(bit, report["rows"][(lane, mode, bit)]) for bit in range(BITS)]
            points = [(row[side], bit) for bit, row in rows for side in ("point_early", "point_late")]
            low, low_bit = min(points)
            high, high_bit = max(points)
            spread = high - low
            setup, setup_bit = max((row["setup"], bit) for bit, row in rows)
            hold, hold_bit = max((row["hold"], bit) for bit, row in rows)
            least_slack = min(min(row["setup_slack"], row["hold_slack"]) for _, row in rows)
            unc_setup, unc_hold = report["uncertainty"][(lane, mode)]
            setup_limit = args.valid - unc_setup
            hold_limit = args.valid - unc_hold
            name = f"lane {lane} {mode} {corner}"
            figures.append(dict(name=name, spread=spread, low=low, high=high, setup=setup, hold=hold))
            print(f"  {name}: point {low:+.3f} (bit {low_bit}) to {high:+.3f} (bit {high_bit}), spread {spread:.3f},"
                  f" needs setup {setup:.3f} (bit {setup_bit}) and hold {hold:.3f} (bit {hold_bit}) at the pins,"
                  f" leaves setup {setup_limit - setup:.3f} and hold {hold_limit - hold:.3f} ns")
            printed = report["summary"][(lane, mode)]
            computed = dict(spread=spread, low=low, high=high, setup=setup, hold=hold,
                            setup_left=setup_limit - setup, hold_left=hold_limit - hold)
            for field, value in computed.items():
                if abs(printed[field] - value) > SUMMARY_TOLERANCE:
                    failures.append(f"{name}: the summary gives {field} {printed[field]:.3f} ns, its rows give {value:.3f}")
            if spread > args.max_spread:
                failures.append(f"{name}: spread {spread:.3f} ns exceeds {args.max_spread:.2f} (bits {low_bit} and {high_bit})")
            if low < args.point_min:
                failures.append(f"{name}: point {low:+.3f} ns at bit {low_bit} is below {args.point_min:+.2f}")
            if high > args.point_max:
                failures.append(f"{name}: point {high:+.3f} ns at bit {high_bit} is above {args.point_max:+.2f}")
            if setup > setup_limit:
                failures.append(f"{name}: setup {setup:.3f} ns at bit {setup_bit} exceeds {setup_limit:.2f}")
            if hold > hold_limit:
                failures.append(f"{name}: hold {hold:.3f} ns at bit {hold_bit} exceeds {hold_limit:.2f}")
            if least_slack < 0:
                failures.append(f"{name}: the timer reports a capture slack of {least_slack:.3f} ns")
    return figures, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--max-spread", type=float, required=True)
    parser.add_argument("--point-min", type=float, required=True)
    parser.add_argument("--point-max", type=float, required=True)
    parser.add_argument("--valid", type=float, required=True, help="data valid time either side of the edge, ns")
    parser.add_argument("--corners", nargs="+", required=True)
    args = parser.parse_args()

    figures = []
    failures = []
    seen = []
    parasitics = set()
    for path in args.reports:
        try:
            report = read_report(path)
        except ReportError as error:
            failures.append(str(error))
            continue
        seen.append(report["corner"])
        parasitics.add(report["parasitics"])
        print(f"{path}: {report['corner']} corner, {report['database']}, parasitics {report['parasitics']}")
        more_figures, more_failures = judge(report, args)
        figures += more_figures
        failures += more_failures
    for corner in args.corners:
        if corner not in seen:
            failures.append(f"no report at the {corner} corner")

    if figures:
        spread = max(figures, key=lambda figure: figure["spread"])
        low = min(figure["low"] for figure in figures)
        high = max(figure["high"] for figure in figures)
        setup = max(figure["setup"] for figure in figures)
        hold = max(figure["hold"] for figure in figures)
        summary = (f"worst spread {spread['spread']:.3f} ns ({spread['name']}) of {args.max_spread:.2f},"
                   f" points {low:+.3f} to {high:+.3f} ns, setup {setup:.3f} and hold {hold:.3f} ns at the pins")
    else:
        summary = "no figures"
    if any("estimates" in text for text in parasitics):
        summary += " (placement estimates)"
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL check-lane-skew: {summary}")
        return 1
    print(f"PASS check-lane-skew: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
