#!/usr/bin/env python3
"""Judge the scan shift run: each chain's pattern must leave scan_out after exactly the traced chain length."""

import argparse
import json
import pathlib
import re
import sys

MIN_COMPARED = 128
LINE = re.compile(r"^chain (?P<chain>\d+) (?P<kind>in|out) (?P<bits>[01xXzZ]+)$")


def measured_length(shifted_in, shifted_out, inverting):
    """The delay at which the output repeats the input, or None when no delay fits every bit."""
    flip = {"0": "1", "1": "0"} if inverting else {"0": "0", "1": "1"}
    expected = [flip[bit] for bit in shifted_in]
    for length in range(1, len(shifted_out) - MIN_COMPARED + 2):
        if all(shifted_out[cycle] == expected[cycle - length + 1] for cycle in range(length - 1, len(shifted_out))):
            return length
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--status", required=True, type=pathlib.Path)
    parser.add_argument("--chains", required=True, type=pathlib.Path)
    parser.add_argument("--scan-chains", type=int, default=10, help="chains of the design")
    args = parser.parse_args()

    problems = []
    status = args.status.read_text().strip() if args.status.exists() else ""
    if status != "0":
        problems.append(f"the simulation exited {status or 'without a status'}")
    if not args.chains.exists():
        problems.append(f"{args.chains} not found: the traced chains come from the floorplan check")
        traced = {}
    else:
        traced = {int(chain): record for chain, record in json.loads(args.chains.read_text()).items()}

    streams = {}
    if not args.report.exists():
        problems.append(f"{args.report} not found")
    else:
        for number, line in enumerate(args.report.read_text().splitlines(), 1):
            match = LINE.match(line)
            if not match:
                problems.append(f"{args.report} line {number} not understood")
                continue
            streams.setdefault(int(match["chain"]), {})[match["kind"]] = match["bits"].lower()

    # Both sides may agree with each other and still miss a chain of the design.
    if traced and len(traced) != args.scan_chains:
        problems.append(f"{len(traced)} chains traced in the layout, the design has {args.scan_chains}")
    if streams and len(streams) != args.scan_chains:
        problems.append(f"{len(streams)} chains simulated, the design has {args.scan_chains}")

    lengths = []
    matched = 0
    for chain in sorted(set(traced) | set(streams)):
        record = traced.get(chain)
        stream = streams.get(chain, {})
        if record is None or "in" not in stream or "out" not in stream:
            problems.append(f"chain {chain}: {'not traced' if record is None else 'not simulated'}")
            continue
        length = measured_length(stream["in"], stream["out"], record["inverting"])
        expected = record["length"]
        compared = len(stream["out"]) - expected + 1
        clock = ", ".join(record["clocks"])
        if length is None:
            known = next((cycle for cycle, bit in enumerate(stream["out"]) if bit in "01"), None)
            problems.append(f"chain {chain}: scan_out never repeats the pattern (first known bit at cycle "
                            f"{known + 1 if known is not None else 'none'}, traced length {expected})")
            print(f"  chain {chain} on {clock}: traced {expected} flops, pattern not seen")
            continue
        print(f"  chain {chain} on {clock}: traced {expected} flops, pattern out after {length} cycles, "
              f"{compared} bits compared")
        lengths.append(length)
        if length == expected:
            matched += 1
        else:
            problems.append(f"chain {chain}: pattern out after {length} cycles, traced chain holds {expected} flops")
        if compared < MIN_COMPARED:
            problems.append(f"chain {chain}: only {compared} bits compared")
    if not lengths and not problems:
        problems.append("no chain was judged")

    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} scan: {matched} of {len(traced)} chains shift with their traced length "
          f"({' '.join(str(length) for length in lengths)} cycles)")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
