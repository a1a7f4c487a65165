#!/usr/bin/env python3
"""Run the crossing race harness over several seeds and require every FIFO word, configuration copy and status
copy to come through whole across the resets."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

BENCHES = {
    "FIFO": ("lane_resets", "short", "core_resets", "writes", "pops", "stale", "order", "torn", "late", "overflows",
             "spurious", "overwrites"),
    "STATUS": ("source_resets", "copies", "torn_cleared", "torn_snapshots"),
    "CONFIG": ("ring_resets", "first_edge_updates", "copy_resets", "checked_cycles", "kept_old", "took_new", "lost",
               "defaults", "mixed"),
}
FIFOS = ("lane_resets", "core_resets", "both_resets")
STATUSES = ("lane", "core")
RESET_ROUTES = ("u_core_ready_sync", "u_read_closed_sync", "u_lane_ready_sync", "u_write_open_sync",
                "u_ring_rst_core_sync", "u_ring_rst_lane_sync")

BENCH_LINE = re.compile(r"^(?P<kind>FIFO|STATUS|CONFIG) (?:(?P<name>[a-z_]+) )?(?P<counts>(?:[a-z_]+ \d+ ?)+)$")
END = re.compile(r"^END seed (?P<seed>\d+)$")
RESET_PATH = re.compile(r"^INFO reset path \S+?\.(?P<path>u_\S*?)(\.unnamedblk\d+)?$")
INFO = re.compile(r"^INFO ")
SIMULATOR = re.compile(r"^- ")


def fifo(total, field, names=FIFOS):
    return sum(total[("FIFO", name)][field] for name in names)


def status(total, field):
    return sum(total[("STATUS", name)][field] for name in STATUSES)


# Every check, with what it counts. A check fails when its count is not zero.
CHECKS = (
    ("config_defaults", "configuration copies that took the defaults after a ring reset near an update",
     lambda total: total[("CONFIG", None)]["defaults"]),
    ("config_mixed", "configuration copies that took bits of two settings",
     lambda total: total[("CONFIG", None)]["mixed"]),
    ("config_lost", "configuration copies that kept an older value past an update",
     lambda total: total[("CONFIG", None)]["lost"]),
    ("fifo_torn", "popped FIFO words that were not whole",
     lambda total: fifo(total, "torn")),
    ("fifo_stale", "stale head loads",
     lambda total: fifo(total, "stale")),
    ("fifo_order", "FIFO words out of order or popped after the read side closed",
     lambda total: fifo(total, "order") + fifo(total, "late")),
    ("fifo_overflow", "overflow counts with the FIFO not full and words written over unread ones",
     lambda total: fifo(total, "spurious") + fifo(total, "overwrites")),
    ("status_cleared", "status copies that mixed a snapshot with a source reset's clear",
     lambda total: status(total, "torn_cleared")),
    ("status_snapshots", "status copies that mixed two snapshots",
     lambda total: status(total, "torn_snapshots")),
)


def run_seed(binary, seed, log_dir, timeout):
    log = log_dir / f"seed{seed}.log"
    try:
        result = subprocess.run([str(binary), f"+seed={seed}"], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        return seed, None, f"seed {seed} timed out after {timeout} s"
    except OSError as error:
        return seed, None, f"cannot run {binary}: {error}"
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        return seed, None, f"seed {seed}: harness exited {result.returncode}, see {log}"
    return seed, result.stdout, None


def parse(seed, text, problems, routes):
    counts = {}
    paths = set()
    ended = False
    for number, line in enumerate(text.splitlines(), 1):
        if match := BENCH_LINE.match(line):
            words = match["counts"].split()
            values = dict(zip(words[0::2], (int(value) for value in words[1::2])))
            if set(values) != set(BENCHES[match["kind"]]):
                problems.append(f"seed {seed} line {number}: unexpected fields in {line.strip()}")
                continue
            counts[(match["kind"], match["name"])] = values
            continue
        if END.match(line):
            ended = True
            continue
        if match := RESET_PATH.match(line):
            paths.add(match["path"].rsplit(".", 1)[-1])
            continue
        if INFO.match(line) or SIMULATOR.match(line) or not line.strip():
            continue
        problems.append(f"seed {seed} line {number} not understood: {line.strip()}")
    expected = {("FIFO", name) for name in FIFOS} | {("STATUS", name) for name in STATUSES} | {("CONFIG", None)}
    if not ended or set(counts) != expected:
        problems.append(f"seed {seed}: the harness did not report every bench")
        return None
    missing = [route for route in routes if route not in paths]
    if missing:
        problems.append(f"seed {seed}: no slow reset route on {', '.join(missing)}")
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--binary", required=True, type=pathlib.Path)
    parser.add_argument("--seeds", required=True, type=int, nargs="+")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--log-dir", required=True, type=pathlib.Path)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--reset-routes", nargs="+", default=RESET_ROUTES,
                        help="synchronizers that the harness must give the slow reset route")
    parser.add_argument("--expect-faults", nargs="+", default=[], choices=[name for name, _, _ in CHECKS],
                        help="pass only when each of these checks fails, as on a design with known faults")
    args = parser.parse_args()
    args.log_dir.mkdir(parents=True, exist_ok=True)

    problems = []
    total = {}
    runs = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_seed, args.binary, seed, args.log_dir, args.timeout) for seed in args.seeds]
        for job in jobs:
            seed, text, error = job.result()
            if error:
                problems.append(error)
                continue
            counts = parse(seed, text, problems, args.reset_routes)
            if counts is None:
                continue
            runs += 1
            for key, values in counts.items():
                bench = total.setdefault(key, dict.fromkeys(values, 0))
                for name, value in values.items():
                    bench[name] += value

    if runs < len(args.seeds):
        problems.append(f"{len(args.seeds) - runs} of {len(args.seeds)} seeds gave no result")
    if not total:
        for problem in problems:
            print(f"  {problem}")
        print("FAIL cdc-race: no seed gave a result")
        return 1

    # a run that reached none of the races proves nothing
    reached = [(fifo(total, "pops"), "FIFO pops"),
               (fifo(total, "lane_resets", ("lane_resets", "both_resets")), "lane resets"),
               (fifo(total, "short", ("lane_resets", "both_resets")), "short lane resets"),
               (fifo(total, "core_resets", ("core_resets", "both_resets")), "core resets"),
               (status(total, "source_resets"), "status source resets"),
               (status(total, "copies"), "status copies"),
               (total[("CONFIG", None)]["ring_resets"], "ring resets after an update"),
               (total[("CONFIG", None)]["first_edge_updates"], "updates on the first edge after a ring reset"),
               (total[("CONFIG", None)]["copy_resets"], "receiver resets around a ring reset"),
               (total[("CONFIG", None)]["checked_cycles"], "checked copy cycles"),
               (total[("CONFIG", None)]["kept_old"], "copies that kept the old value through a ring reset"),
               (total[("CONFIG", None)]["took_new"], "copies that took the update before a ring reset")]
    for count, what in reached:
        if count == 0:
            problems.append(f"no {what}")

    # With expected faults only the listed checks decide, and every one of them must fail.
    failures = {name: count(total) for name, _, count in CHECKS}
    notes = []
    for name, what, _ in CHECKS:
        if args.expect_faults and name not in args.expect_faults:
            if failures[name]:
                notes.append(f"{name}: {failures[name]} {what}, not listed as a fault")
        elif failures[name] and not args.expect_faults:
            problems.append(f"{name}: {failures[name]} {what}")
        elif failures[name]:
            notes.append(f"{name}: {failures[name]} {what}, as expected")
        elif args.expect_faults:
            problems.append(f"{name}: no {what}, although the design has this fault")

    for (kind, name), values in sorted(total.items(), key=lambda item: (item[0][0], item[0][1] or "")):
        print(f"  {kind.lower()}{' ' + name if name else ''}: " + ", ".join(f"{key} {value}" for key, value in values.items()))
    for line in notes + problems:
        print(f"  {line}")
    summary = ", ".join(f"{name} {failures[name]}" for name, _, _ in CHECKS)
    mode = f"; expected to fail: {' '.join(args.expect_faults)}" if args.expect_faults else ""
    print(f"{'FAIL' if problems else 'PASS'} cdc-race: {len(args.seeds)} seeds, failures by check: {summary}{mode}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
