#!/usr/bin/env python3
"""Judge the core clock tree reports: insertion and skew over every sink, and the SRAM clock lead."""

import argparse
import re
import sys

MODES = ("func", "shift")
SRAM_PINS = ("A_CLK", "B_CLK")

TITLE = re.compile(r"^Core clock tree at the (\w+) corner$")
FIELD = re.compile(r"^(database|parasitics|libraries): (.+)$")
SCENE = re.compile(r"^scene (func|shift)_(\w+)$")
NETWORK = re.compile(r"^network (\d+) pins, (\d+) not counted as sinks$")
UNCOUNTED = re.compile(r"^uncounted (\S+) +(\S+)$")
CELL = re.compile(r"^cell (\S+) +(\d+)$")
SRAM = re.compile(r"^sram (\S+)/(\w+) +(-?\d+\.\d+)$")
EXTREME = re.compile(r"^(earliest|latest) +(\S+) +(-?\d+\.\d+)$")
MEAN = re.compile(r"^register mean +(-?\d+\.\d+) over (\d+) registers$")


class ReportError(Exception):
    pass


def read_report(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines or not TITLE.match(lines[0]):
        raise ReportError(f"{path}: no title line")
    report = {"corner": TITLE.match(lines[0]).group(1), "scenes": {}}
    scene = None
    for number, line in enumerate(lines[1:], start=2):
        match = SCENE.match(line)
        if match:
            if match.group(2) != report["corner"]:
                raise ReportError(f"{path}:{number}: scene of the {match.group(2)} corner in a {report['corner']} report")
            scene = {"cells": {}, "srams": {}, "uncounted": []}
            report["scenes"][match.group(1)] = scene
            continue
        if scene is None:
            match = FIELD.match(line)
            if match:
                report[match.group(1)] = match.group(2)
            continue
        if not line.strip():
            continue
        if match := NETWORK.match(line):
            scene["network"] = int(match.group(1))
            scene["uncounted_count"] = int(match.group(2))
        elif match := UNCOUNTED.match(line):
            scene["uncounted"].append(f"{match.group(1)} ({match.group(2)})")
        elif match := CELL.match(line):
            scene["cells"][match.group(1)] = int(match.group(2))
        elif match := SRAM.match(line):
            scene["srams"].setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
        elif match := EXTREME.match(line):
            scene[match.group(1)] = (float(match.group(3)), match.group(2))
        elif match := MEAN.match(line):
            scene["register_mean"] = float(match.group(1))
            scene["registers"] = int(match.group(2))
        else:
            raise ReportError(f"{path}:{number}: unparsed line: {line.strip()[:80]}")
    for field in ("database", "parasitics", "libraries"):
        if field not in report:
            raise ReportError(f"{path}: no {field} line")
    for mode in MODES:
        if mode not in report["scenes"]:
            raise ReportError(f"{path}: no {mode} scene")
        for field in ("network", "earliest", "latest", "register_mean"):
            if field not in report["scenes"][mode]:
                raise ReportError(f"{path}: the {mode} scene has no {field} line")
    return report


def judge(report, args):
    corner = report["corner"]
    failures = []
    for mode in MODES:
        scene = report["scenes"][mode]
        name = f"{mode} {corner}"
        srams = scene["srams"]
        if len(srams) != args.srams:
            failures.append(f"{name}: {len(srams)} SRAMs among the sinks, not {args.srams}")
        for instance, pins in sorted(srams.items()):
            for pin in SRAM_PINS:
                if pin not in pins:
                    failures.append(f"{name}: {instance}/{pin} is not a core_clk sink")
        if scene["uncounted"] or scene["uncounted_count"]:
            failures.append(f"{name}: {scene['uncounted_count']} clock network pins are not counted as sinks,"
                            f" first {scene['uncounted'][:1]}")
        sram_times = [time for pins in srams.values() for time in pins.values()]
        if not sram_times:
            failures.append(f"{name}: no SRAM clock pin to measure the lead on")
            continue
        latest_sram = max(sram_times)
        latest_sram_pin = max((time, f"{instance}/{pin}") for instance, pins in srams.items()
                              for pin, time in pins.items())[1]
        insertion, latest_pin = scene["latest"]
        earliest, earliest_pin = scene["earliest"]
        skew = insertion - earliest
        lead = scene["register_mean"] - latest_sram
        print(f"  {name}: {scene['registers']} registers and {len(sram_times)} SRAM pins, insertion {insertion:.3f}"
              f" at {latest_pin}, earliest {earliest:.3f} at {earliest_pin}, skew {skew:.3f},"
              f" SRAM lead {lead:.3f} on the register mean {scene['register_mean']:.3f}")
        if corner not in args.judged_corners:
            continue
        if insertion > args.max_insertion:
            failures.append(f"{name}: insertion {insertion:.3f} ns at {latest_pin} exceeds {args.max_insertion:.2f}")
        if skew > args.max_skew:
            failures.append(f"{name}: skew {skew:.3f} ns between {earliest_pin} and {latest_pin}"
                            f" exceeds {args.max_skew:.2f}")
        if not args.lead_min <= lead <= args.lead_max:
            failures.append(f"{name}: SRAM lead {lead:.3f} ns (latest SRAM pin {latest_sram_pin}) is outside"
                            f" {args.lead_min:.2f} to {args.lead_max:.2f}")
        report.setdefault("judged", []).append((name, insertion, skew, lead))
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--lead-min", type=float, required=True)
    parser.add_argument("--lead-max", type=float, required=True)
    parser.add_argument("--srams", type=int, required=True)
    parser.add_argument("--judged-corners", nargs="+", required=True)
    args = parser.parse_args()

    failures = []
    judged = []
    seen = []
    estimates = False
    for path in args.reports:
        try:
            report = read_report(path)
        except ReportError as error:
            failures.append(str(error))
            continue
        seen.append(report["corner"])
        estimates |= "estimates" in report["parasitics"]
        print(f"{path}: {report['corner']} corner, {report['database']}, parasitics {report['parasitics']}")
        failures += judge(report, args)
        judged += report.get("judged", [])
    for corner in args.judged_corners:
        if corner not in seen:
            failures.append(f"no report at the {corner} corner")

    if judged:
        summary = (f"insertion {max(item[1] for item in judged):.3f} ns of {args.max_insertion:.2f},"
                   f" skew {max(item[2] for item in judged):.3f} ns of {args.max_skew:.2f},"
                   f" SRAM lead {min(item[3] for item in judged):.3f} to {max(item[3] for item in judged):.3f} ns"
                   f" ({', '.join(args.judged_corners)})")
    else:
        summary = "no figures"
    if estimates:
        summary += " (placement estimates)"
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL check-clock-tree: {summary}")
        return 1
    print(f"PASS check-clock-tree: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
