#!/usr/bin/env python3
"""Run the crossing race harness over several seeds and require no stale FIFO read and no reset load."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

RESET_PATHS = ("u_fifo.u_core_ready_sync", "u_fifo.u_read_closed_sync", "u_fifo.u_lane_ready_sync",
               "u_ring_rst_core_sync", "u_ring_rst_lane_sync")
COUNTS = ("lane_resets", "short", "writes", "pops", "stale", "order", "ring_resets", "odd", "reset_loads",
          "wrong_loads", "cycles")
END = re.compile(r"^END seed (?P<seed>\d+) " + " ".join(rf"{name} (?P<{name}>\d+)" for name in COUNTS) + "$")
RESET_PATH = re.compile(r"^INFO reset path \S*?\.(?P<path>u_\S*?)(\.unnamedblk\d+)?$")
INFO = re.compile(r"^INFO ")
SIMULATOR = re.compile(r"^- ")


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


def parse(seed, text, problems):
    counts = None
    paths = set()
    for number, line in enumerate(text.splitlines(), 1):
        match = END.match(line)
        if match:
            counts = {name: int(match[name]) for name in COUNTS}
            continue
        match = RESET_PATH.match(line)
        if match:
            paths.add(match["path"])
            continue
        if INFO.match(line) or SIMULATOR.match(line) or not line.strip():
            continue
        problems.append(f"seed {seed} line {number} not understood: {line.strip()}")
    if counts is None:
        problems.append(f"seed {seed}: the harness did not reach its end")
    missing = [path for path in RESET_PATHS if path not in paths]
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
    args = parser.parse_args()
    args.log_dir.mkdir(parents=True, exist_ok=True)

    problems = []
    total = dict.fromkeys(COUNTS, 0)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        jobs = [pool.submit(run_seed, args.binary, seed, args.log_dir, args.timeout) for seed in args.seeds]
        for job in jobs:
            seed, text, error = job.result()
            if error:
                problems.append(error)
                continue
            counts = parse(seed, text, problems)
            if counts:
                for name in COUNTS:
                    total[name] += counts[name]

    # a run that reached none of the races proves nothing
    for name, what in (("short", "short lane resets"), ("pops", "pops"), ("odd", "ring resets after odd updates"),
                       ("cycles", "checked copy cycles")):
        if total[name] == 0:
            problems.append(f"no {what}")

    summary = (f"{len(args.seeds)} seeds, {total['lane_resets']} lane resets ({total['short']} short), "
               f"{total['pops']} pops, {total['stale']} stale head loads, {total['order']} words out of order; "
               f"{total['ring_resets']} ring resets ({total['odd']} after an odd number of updates), "
               f"{total['reset_loads']} cycles with reset values loaded, {total['wrong_loads']} with other values")
    if total["stale"] or total["order"]:
        problems.append("a FIFO read took a place that its epoch never wrote or left the write order")
    if total["reset_loads"] or total["wrong_loads"]:
        problems.append("a configuration copy left the last update's value")
    for problem in problems:
        print(f"  {problem}")
    print(f"{'FAIL' if problems else 'PASS'} cdc-race: {summary}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
