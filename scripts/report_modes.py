#!/usr/bin/env python3
"""Summarize the timing reports by mode, corner and path group, and the exceptions they account for."""

import argparse
import csv
import fnmatch
import re
import sys

CLOCKS = ("core_clk", "lane_a_clk", "lane_b_clk", "ring_clk")
ROWS = CLOCKS + ("crossings", "reset_pins", "scan_ports", "all")
ROW_TITLES = {"crossings": "clock crossings (bounded)", "reset_pins": "reset pins (bounded)",
              "scan_ports": "scan ports (bounded in func)", "all": "all endpoints"}
PAIRS = tuple((launch, capture) for launch in CLOCKS for capture in CLOCKS if launch != capture)

TITLE = re.compile(r"^Timing by path group, (func|shift) mode, (\w+) corner$")
FIELD = re.compile(r"^(database|parasitics|libraries): (.+)$")
ANNOTATION = re.compile(r"^annotation: (\d+) unannotated drivers, (\d+) with loads ?(.*)$")
TIMER = re.compile(r"^timer: recovery_removal_checks ([01]) preset_clear_arcs ([01]) crpr ([01])$")
PROSE = ("Slacks are in ns. A clock's row holds the paths launched and captured by that clock, ports included.",
         "Crossings, reset pins and the functional scan ports hold their bounded paths.")
HEADER = re.compile(r"^group +setup_wns +setup_tns +viol +ends +hold_wns +hold_tns +viol +ends$")
VALUE = r"(-?\d+\.\d+|none)"
COUNT = r"(\d+|none)"
ROW = re.compile(r"^(\w+) +" + r" +".join([VALUE, VALUE, COUNT, COUNT] * 2) + r"$")
COVERAGE = re.compile(r"^coverage timed (\d+) classified (\d+) unclassified (\d+)$")
UNCLASSIFIED = re.compile(r"^unclassified (\S+)$")
SAME_CLOCK = re.compile(r"^same_clock (\w+) period (\d+\.\d+) setup_ends (\d+) hold_ends (\d+) bounded (\d+)"
                        r" off_period (\d+) setup_only (\d+) hold_only (\d+) recovery (\d+) worst " + VALUE +
                        r" removal (\d+) worst " + VALUE + "$")
RESET_PINS = re.compile(r"^reset_pins total (\d+) clocked (\d+) port_bounded (\d+) tied (\d+) not_at_period (\d+)$")
RESET_PIN = re.compile(r"^(port_bounded|not_at_period) (\S+)$")
MAX_DELAY = re.compile(r"^exception max_delay (\S+) (\S+) ends (\d+|none) unbounded (\d+)$")
FALSE_HOLD = re.compile(r"^exception false_hold (\S+) (\S+) ends (\d+|none) hold_left (\d+)$")
TALLY = re.compile(r"^tally setup_excepted (\d+) hold_excepted (\d+) timed (\d+)$")
WORST = re.compile(r"^worst (setup|hold) slack (-?\d+\.\d+) group (.+) role (\S+) bounded ([01])$")
WORST_NONE = re.compile(r"^worst (setup|hold) none$")
START = re.compile(r"^start (\S+) clock (\S+) launch_arrival (-?\d+\.\d+|-)$")
END = re.compile(r"^end (\S+) clock (\S+) capture_edge (-?\d+\.\d+|-) capture_arrival (-?\d+\.\d+|-)$")
DATA = re.compile(r"^data arrival (-?\d+\.\d+) required (-?\d+\.\d+)$")
STAGE = re.compile(r"^stage (-?\d+\.\d+) (.+) (\S+)$")
CLEAR_ARCS = re.compile(r"^clear_arcs reset_bounded_ends (\d+) worst_same_clock (-?\d+\.\d+) (\w+)$")
CLEAR_PATH = re.compile(r"^clear_arcs_path start (\S+) end (\S+) through (\S+)$")
LAST = "end of report"


class ReportError(Exception):
    pass


def number(text):
    return None if text == "none" else (float(text) if "." in text else int(text))


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines or not TITLE.match(lines[0]):
        raise ReportError(f"{path}: no title line")
    mode, corner = TITLE.match(lines[0]).groups()
    report = {"mode": mode, "corner": corner, "rows": {}, "same_clock": {}, "unclassified": [],
              "port_bounded": [], "not_at_period": [], "max_delay": {}, "false_hold": {}, "worst": {}}
    worst = None
    ended = False
    for line_number, line in enumerate(lines[1:], start=2):
        where = f"{path}:{line_number}"
        if ended:
            raise ReportError(f"{where}: text after the last line")
        if not line.strip() or line in PROSE or HEADER.match(line):
            continue
        if line == LAST:
            ended = True
        elif match := FIELD.match(line):
            report[match.group(1)] = match.group(2)
        elif match := ANNOTATION.match(line):
            report["annotation"] = (int(match.group(1)), int(match.group(2)), match.group(3).split())
        elif match := TIMER.match(line):
            report["timer"] = {"recovery_removal": match.group(1) == "1", "clear_arcs": match.group(2) == "1"}
        elif (match := ROW.match(line)) and match.group(1) in ROWS:
            values = [number(value) for value in match.groups()[1:]]
            report["rows"][match.group(1)] = {"setup": values[:4], "hold": values[4:]}
        elif match := COVERAGE.match(line):
            report["coverage"] = tuple(int(value) for value in match.groups())
        elif match := UNCLASSIFIED.match(line):
            report["unclassified"].append(match.group(1))
        elif match := SAME_CLOCK.match(line):
            names = ("period", "setup_ends", "hold_ends", "bounded", "off_period", "setup_only", "hold_only",
                     "recovery", "recovery_worst", "removal", "removal_worst")
            report["same_clock"][match.group(1)] = dict(zip(names, (number(value) for value in match.groups()[1:])))
        elif match := RESET_PINS.match(line):
            report["reset_pins"] = dict(zip(("total", "clocked", "port_bounded", "tied", "not_at_period"),
                                            (int(value) for value in match.groups())))
        elif match := RESET_PIN.match(line):
            report[match.group(1)].append(match.group(2))
        elif match := MAX_DELAY.match(line):
            report["max_delay"][(match.group(1), match.group(2))] = (number(match.group(3)), int(match.group(4)))
        elif match := FALSE_HOLD.match(line):
            report["false_hold"][(match.group(1), match.group(2))] = (number(match.group(3)), int(match.group(4)))
        elif match := TALLY.match(line):
            report["tally"] = tuple(int(value) for value in match.groups())
        elif match := WORST.match(line):
            worst = {"slack": float(match.group(2)), "group": match.group(3), "role": match.group(4),
                     "bounded": match.group(5) == "1", "stages": []}
            report["worst"][match.group(1)] = worst
        elif match := WORST_NONE.match(line):
            report["worst"][match.group(1)] = None
            worst = None
        elif worst is not None and (match := START.match(line)):
            worst["start"], worst["launch_clock"], worst["launch"] = match.groups()
        elif worst is not None and (match := END.match(line)):
            worst["end"], worst["capture_clock"], worst["capture_edge"], worst["capture"] = match.groups()
        elif worst is not None and (match := DATA.match(line)):
            worst["arrival"], worst["required"] = float(match.group(1)), float(match.group(2))
        elif worst is not None and (match := STAGE.match(line)):
            worst["stages"].append((float(match.group(1)), match.group(2), match.group(3)))
        elif match := CLEAR_ARCS.match(line):
            report["clear_arcs"] = {"ends": int(match.group(1)), "slack": float(match.group(2)),
                                    "clock": match.group(3)}
        elif match := CLEAR_PATH.match(line):
            report["clear_path"] = match.groups()
        else:
            raise ReportError(f"{where}: unparsed line: {line.strip()[:80]}")

    if not ended:
        raise ReportError(f"{path}: the report is cut short, with no '{LAST}' line")
    fields = ("database", "parasitics", "libraries", "annotation", "timer", "coverage", "reset_pins", "tally",
              "clear_arcs", "clear_path")
    missing = [field for field in fields if field not in report]
    missing += [f"row {row}" for row in ROWS if row not in report["rows"]]
    missing += [f"same_clock {clock}" for clock in CLOCKS if clock not in report["same_clock"]]
    exceptions = [("scan_in", "-"), ("-", "scan_out"), ("reset_pins", "-")] + list(PAIRS)
    missing += [f"max_delay {' '.join(key)}" for key in exceptions if key not in report["max_delay"]]
    missing += [f"false_hold {' '.join(key)}" for key in [("reset_pins", "-")] + list(PAIRS)
                if key not in report["false_hold"]]
    missing += [f"worst {side} path" for side in ("setup", "hold") if side not in report["worst"]]
    for side, worst in report["worst"].items():
        if worst is not None:
            missing += [f"worst {side} {field}" for field in ("start", "end", "arrival") if field not in worst]
    if missing:
        raise ReportError(f"{path}: no {', '.join(missing)}")
    return report


def judge(report, synchronizers):
    name = f"{report['mode']} {report['corner']}"
    failures = []
    unannotated, loaded, names = report["annotation"]
    if loaded:
        failures.append(f"{name}: {loaded} drivers with loads have no parasitics, first {', '.join(names)};"
                        f" the SPEF does not fit the database")
    if not report["timer"]["recovery_removal"]:
        failures.append(f"{name}: recovery and removal checks are off in the timer")
    if report["timer"]["clear_arcs"]:
        failures.append(f"{name}: the timer runs with the clear-to-output arcs on")
    timed, classified, unclassified = report["coverage"]
    if unclassified:
        failures.append(f"{name}: {unclassified} of {timed} timed endpoints are in no row, first"
                        f" {', '.join(report['unclassified'][:3])}")
    for clock, figures in report["same_clock"].items():
        if figures["bounded"]:
            failures.append(f"{name}: {figures['bounded']} same-clock {clock} endpoints are under a bound")
        if figures["off_period"]:
            failures.append(f"{name}: {figures['off_period']} same-clock {clock} checks are not at the"
                            f" period of {figures['period']:.3f} ns")
        if figures["setup_only"] or figures["hold_only"]:
            failures.append(f"{name}: same-clock {clock} endpoints with one check only: {figures['setup_only']}"
                            f" without hold, {figures['hold_only']} without setup")
    resets = report["reset_pins"]
    if resets["not_at_period"]:
        failures.append(f"{name}: {resets['not_at_period']} reset pins lack recovery or removal at their clock's"
                        f" period, first {', '.join(report['not_at_period'][:3])}")
    if report["mode"] == "func":
        strays = [pin for pin in report["port_bounded"]
                  if not any(fnmatch.fnmatchcase(pin, pattern) for pattern in synchronizers)]
        if resets["port_bounded"] != len(report["port_bounded"]) or strays:
            failures.append(f"{name}: reset pins bounded from a port outside the synchronizers:"
                            f" {', '.join(strays[:3]) or resets['port_bounded']}")
    # The scan ports are bounded in func only. In shift they are clocked and belong to the clock rows.
    for (start, end), (ends, unbounded) in report["max_delay"].items():
        scan = "scan_in" in (start, end) or "scan_out" in (start, end)
        if unbounded and (report["mode"] == "func" or not scan):
            failures.append(f"{name}: {unbounded} endpoints from {start} to {end} are timed without their bound")
    for (start, end), (ends, left) in report["false_hold"].items():
        if left:
            failures.append(f"{name}: {left} hold paths are left from {start} to {end}")
    return failures


def cell(value, digits=3):
    if value is None:
        return ""
    return f"{value:.{digits}f}" if isinstance(value, float) else f"{value:,}"


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def session_table(report):
    rows = []
    for row in ROWS:
        figures = report["rows"][row]
        line = [ROW_TITLES.get(row, row)]
        for side in ("setup", "hold"):
            wns, tns, violators, ends = figures[side]
            line += ["no paths", "", "", ""] if ends is None else [cell(wns), cell(tns), cell(violators), cell(ends)]
        rows.append(line)
    header = ["group", "setup WNS", "setup TNS", "viol.", "ends", "hold WNS", "hold TNS", "viol.", "ends"]
    return table(header, rows)


def worst_lines(side, worst):
    if worst is None:
        return [f"- worst {side}: no paths"]
    bound = ", under a bound" if worst["bounded"] else ""
    if worst["launch_clock"] == "-":
        launch = f"unclocked, at {worst['launch']} ns"
    else:
        launch = f"{worst['launch_clock']}, launch clock at {worst['launch']} ns"
    if worst["capture_edge"] == "-":
        capture = f"{worst['capture_clock']}, no capture edge under the bound"
    else:
        capture = f"{worst['capture_clock']}, edge {worst['capture_edge']} ns, capture clock at {worst['capture']} ns"
    lines = [f"- worst {side}: slack {worst['slack']:.3f} ns ({worst['role']}, group {worst['group']}{bound})",
             f"  from ``{worst['start']}`` ({launch})",
             f"  to ``{worst['end']}`` ({capture});"
             f" data arrival {worst['arrival']:.3f} ns, required {worst['required']:.3f} ns"]
    stages = ", ".join(f"``{name}`` ({cell_name}) {delay:.3f}" for delay, name, cell_name in worst["stages"])
    lines.append(f"  largest stages: {stages or 'none'}")
    return lines


def summary(reports, modes, corners, signoff):
    lines = ["Timing by mode, corner and path group", "=====================================", ""]
    for corner in corners:
        for mode in modes:
            report = reports.get((mode, corner))
            if report is None:
                continue
            title = f"{mode} mode, {corner} corner"
            unannotated, loaded, names = report["annotation"]
            lines += [title, "-" * len(title), "", f"Parasitics: {report['parasitics']}; {unannotated} drivers"
                      f" unannotated, {loaded} of them with loads.", ""]
            lines += session_table(report) + [""]
            lines += worst_lines("setup", report["worst"]["setup"]) + worst_lines("hold", report["worst"]["hold"])
            lines.append("")

    lines += ["Exceptions", "----------", "",
              "Endpoints covered, by mode, at each corner. A bound covers the endpoints it times; a false hold"
              " path covers the same endpoints, and no hold path is left under it.", ""]
    keys = [("max_delay", ("scan_in", "-")), ("max_delay", ("-", "scan_out")), ("max_delay", ("reset_pins", "-")),
            ("false_hold", ("reset_pins", "-"))]
    keys += [(kind, pair) for pair in PAIRS for kind in ("max_delay", "false_hold")]
    sessions = [(mode, corner) for corner in corners for mode in modes if (mode, corner) in reports]
    counts = {(kind, key, session): reports[session][kind][key][0] for kind, key in keys for session in sessions}
    same = all(len({counts[(kind, key, (mode, corner))] for corner in corners if (mode, corner) in reports}) <= 1
               for kind, key in keys for mode in modes)
    columns = [(mode, None) for mode in modes] if same else sessions
    header = ["exception", "from", "to"] + [mode if corner is None else f"{mode} {corner}" for mode, corner in columns]
    rows = []
    for kind, key in keys:
        row = ["set_max_delay" if kind == "max_delay" else "set_false_path -hold", *key]
        for mode, corner in columns:
            found = [counts[(kind, key, session)] for session in sessions
                     if session[0] == mode and (corner is None or session[1] == corner)]
            ends = found[0] if found else None
            row.append("none" if ends is None else f"{ends:,}")
        rows.append(row)
    lines += table(header, rows) + [""]
    if same:
        lines += [f"The counts are the same at every corner ({', '.join(corners)}).", ""]

    header = ["corner"] + [f"{mode} {side}" for mode in modes for side in ("setup", "hold", "timed")] + \
             ["excepted", "timed"]
    rows = []
    for corner in corners:
        if any((mode, corner) not in reports for mode in modes):
            continue
        row = [corner]
        excepted = timed = 0
        for mode in modes:
            setup, hold, mode_timed = reports[(mode, corner)]["tally"]
            row += [f"{setup:,}", f"{hold:,}", f"{mode_timed:,}"]
            excepted += setup + hold
            timed += mode_timed
        rows.append(row + [f"{excepted:,}", f"{timed:,}"])
    lines += ["Excepted endpoints, counted once for setup and once for hold in each mode, against the"
              " endpoints timed in each mode:", ""] + table(header, rows) + [""]
    if signoff:
        lines.append(f"The sign-off record gives {signoff.get('excepted_endpoints', '?')} excepted of"
                     f" {signoff.get('timed_endpoints', '?')} timed endpoints.")
        lines.append("")

    lines += ["Reset pins and clear arcs", "-------------------------", "",
              "Recovery and removal are the worst clocked checks at the period. The last two columns are timed"
              " with the clear-to-output arcs on, and only for comparison.", ""]
    header = ["session", "reset pins", "clocked", "port bounded", "tied", "not at period", "recovery", "removal",
              "bounded with clear arcs", "same-clock WNS with clear arcs"]
    rows = []
    for corner in corners:
        for mode in modes:
            report = reports.get((mode, corner))
            if report is None:
                continue
            resets = report["reset_pins"]
            clear = report["clear_arcs"]
            checks = []
            for check in ("recovery", "removal"):
                slacks = [figures[f"{check}_worst"] for figures in report["same_clock"].values()
                          if figures[f"{check}_worst"] is not None]
                checks.append(f"{min(slacks):.3f}" if slacks else "no checks")
            rows.append([f"{mode} {corner}", f"{resets['total']:,}", f"{resets['clocked']:,}",
                         f"{resets['port_bounded']:,}", f"{resets['tied']:,}", f"{resets['not_at_period']:,}", *checks,
                         f"{clear['ends']:,}", f"{clear['slack']:.3f} ({clear['clock']})"])
    lines += table(header, rows) + [""]
    return lines


def read_signoff(path, level):
    if not path:
        return {}
    try:
        with open(path) as handle:
            return {row["figure"]: row["value"] for row in csv.DictReader(handle) if row["name"] == level}
    except OSError:
        return {}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--synchronizers", nargs="+", required=True)
    parser.add_argument("--signoff-figures")
    parser.add_argument("--level", default="vaduz_hist", help="sign-off level whose figures to quote")
    parser.add_argument("--out")
    args = parser.parse_args()

    failures = []
    reports = {}
    for corner in args.corners:
        for mode in args.modes:
            path = f"{args.dir}/{mode}_{corner}.rpt"
            try:
                report = read_report(path)
            except ReportError as error:
                failures.append(str(error))
                continue
            if (report["mode"], report["corner"]) != (mode, corner):
                failures.append(f"{path}: holds the {report['mode']} mode at the {report['corner']} corner")
                continue
            reports[(mode, corner)] = report
            failures += judge(report, args.synchronizers)

    text = "\n".join(summary(reports, args.modes, args.corners, read_signoff(args.signoff_figures, args.level)))
    print(text)
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text + "\n")

    setups = [report["worst"]["setup"]["slack"] for report in reports.values() if report["worst"]["setup"]]
    holds = [report["worst"]["hold"]["slack"] for report in reports.values() if report["worst"]["hold"]]
    setup = min(setups, default=None)
    hold = min(holds, default=None)
    figures = f"{len(reports)} of {len(args.modes) * len(args.corners)} sessions"
    if setup is not None:
        figures += f", worst setup {setup:.3f} ns"
    if hold is not None:
        figures += f", worst hold {hold:.3f} ns"
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL timing-modes: {figures}")
        return 1
    print(f"PASS timing-modes: {figures} (reported, not judged); every timed endpoint in a row, every same-clock"
          f" path at its period")
    return 0


if __name__ == "__main__":
    sys.exit(main())
