#!/usr/bin/env python3
"""Run the latency harness over several seeds and hold the worst capture-to-commit time to the limit."""

import argparse
import concurrent.futures
import math
import pathlib
import re
import subprocess
import sys

LIMIT_CYCLES = 14          # the specification's limit, absent bank conflicts
PHASE_BINS = 8
REQUIRED_TAGS = ("after_core_reset", "after_lane_reset", "idle")

EVENT = re.compile(
    r"^EVENT lane (?P<lane>[AB]) tag (?P<tag>\w+) pixel (?P<pixel>\d+) timestamp (?P<timestamp>\d+) "
    r"capture_ns (?P<capture>[\d.]+) commit_ns (?P<commit>[\d.]+) latency_ns (?P<latency>[\d.]+) "
    r"cycles (?P<cycles>\d+) phase (?P<phase>[\d.]+)$")
END = re.compile(r"^END events (?P<count>\d+)$")
PERIOD = re.compile(r"^INFO core_period_ps (?P<period>\d+) ")
DESIGN = re.compile(r"^INFO design (?P<top>\w+) pixels (?P<pixels>\d+) banks (?P<banks>\d+)$")
INFO = re.compile(r"^INFO ")
FINISH = re.compile(r"^- \S+: Verilog \$finish$")


def run_seed(binary, seed, events, period_ps, log_dir, timeout):
    log = log_dir / f"seed{seed}.log"
    command = [str(binary), f"+seed={seed}", f"+events={events}", f"+core_period_ps={period_ps}", "+verilator+quiet"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text("")
        return seed, None, f"timed out after {timeout} s"
    except OSError as error:
        return seed, None, f"cannot run {binary}: {error}"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return seed, None, f"harness exited {result.returncode}, see {log}"
    return seed, result.stdout + result.stderr, None


def parse(seed, text, period_ps, design, problems):
    events = []
    ended = None
    periods = []
    designs = []
    for number, line in enumerate(text.splitlines(), 1):
        match = PERIOD.match(line)
        if match:
            periods.append(int(match["period"]))
            continue
        match = DESIGN.match(line)
        if match:
            designs.append((match["top"], int(match["pixels"])))
            continue
        match = EVENT.match(line)
        if match:
            events.append(match.groupdict() | {"seed": seed})
            continue
        match = END.match(line)
        if match:
            ended = int(match["count"])
            continue
        if INFO.match(line) or FINISH.match(line) or not line.strip():
            continue
        problems.append(f"seed {seed} line {number} not understood: {line.strip()}")
    # A harness that ignores the period would measure the wrong grade and still pass.
    if not periods:
        problems.append(f"seed {seed}: the harness did not say its core period")
    elif periods != [period_ps]:
        problems.append(f"seed {seed}: the harness ran at {', '.join(f'{value / 1000:g}' for value in periods)} ns, "
                        f"not {period_ps / 1000:g} ns")
    # A harness built with the other design's defines would measure that design.
    top, pixels = design
    if not designs:
        problems.append(f"seed {seed}: the harness did not say its design")
    elif any(found_pixels != pixels or (top and found_top != top) for found_top, found_pixels in designs):
        problems.append(f"seed {seed}: the harness ran {', '.join(f'{name} at {count} pixels' for name, count in designs)}, "
                        f"not {top + ' at ' if top else ''}{pixels} pixels")
    if ended is None:
        problems.append(f"seed {seed}: the harness did not reach its end")
    elif ended != len(events):
        problems.append(f"seed {seed}: {ended} bank writes for {len(events)} measured events")
    return events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--binary", required=True, type=pathlib.Path)
    parser.add_argument("--seeds", type=int, nargs="+", default=[1, 2, 3, 4])
    parser.add_argument("--events", type=int, default=300)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--log-dir", required=True, type=pathlib.Path)
    parser.add_argument("--period-ns", type=float, default=8.333, help="core clock period")
    parser.add_argument("--pixels", type=int, default=64)
    parser.add_argument("--design", help="top module that the harness must have built")
    args = parser.parse_args()

    if args.period_ns <= 0:
        parser.error("--period-ns must be positive")
    period_ps = round(args.period_ns * 1000)
    period_ns = period_ps / 1000
    grade = f"{args.design + ' ' if args.design else ''}at {period_ns:g} ns"

    args.log_dir.mkdir(parents=True, exist_ok=True)
    problems = []
    events = []

    # RUNS
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_seed, args.binary, seed, args.events, period_ps, args.log_dir, args.timeout)
                   for seed in args.seeds]
        for future in futures:
            seed, text, error = future.result()
            if error:
                problems.append(f"seed {seed}: {error}")
                continue
            events += parse(seed, text, period_ps, (args.design, args.pixels), problems)

    # COVERAGE
    for lane in "AB":
        lane_events = [event for event in events if event["lane"] == lane]
        for tag in REQUIRED_TAGS:
            if not any(event["tag"] == tag for event in lane_events):
                problems.append(f"lane {lane}: no event measured {tag.replace('_', ' ')}")
        bins = {min(PHASE_BINS - 1, int(float(event["phase"]) * PHASE_BINS)) for event in lane_events}
        if len(bins) < PHASE_BINS:
            problems.append(f"lane {lane}: capture edges fell in only {len(bins)} of {PHASE_BINS} core clock phase bins")

    # WORST CASE
    # RTL simulation resolves every synchronizer at its first edge. A real one can resolve one core edge
    # later, so the limit must also hold with one more core cycle.
    if events:
        for lane in "AB":
            for tag in REQUIRED_TAGS:
                chosen = [event for event in events if event["lane"] == lane and event["tag"] == tag]
                if chosen:
                    worst = max(chosen, key=lambda event: float(event["latency"]))
                    print(f"lane {lane} {tag:17s} {len(chosen):5d} events, worst {float(worst['latency']):7.3f} ns "
                          f"({float(worst['latency']) / period_ns:.2f} core cycles, seed {worst['seed']}, "
                          f"pixel {worst['pixel']})")
        worst = max(events, key=lambda event: float(event["latency"]))
        worst_cycles = float(worst["latency"]) / period_ns
        late_cycles = worst_cycles + 1.0
        rounded = math.ceil(worst_cycles - 1e-6)
        late_rounded = math.ceil(late_cycles - 1e-6)
        if int(worst["cycles"]) != rounded:
            problems.append(f"harness rounded {worst['latency']} ns to {worst['cycles']} cycles, expected {rounded}")
        if rounded > LIMIT_CYCLES:
            problems.append(f"worst latency {worst_cycles:.2f} core cycles exceeds the limit of {LIMIT_CYCLES}")
        if late_rounded > LIMIT_CYCLES:
            problems.append(f"worst latency {late_cycles:.2f} core cycles with a late synchronizer edge "
                            f"exceeds the limit of {LIMIT_CYCLES}")
        figure = (f"worst {worst_cycles:.2f} core cycles ({rounded} rounded up), {late_cycles:.2f} ({late_rounded}) "
                  f"with a late synchronizer edge, limit {LIMIT_CYCLES}, {len(events)} events over "
                  f"{len(args.seeds)} seeds")
    else:
        problems.append("no event was measured")
        figure = "no figure"

    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} latency {grade}: {figure}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
