#!/usr/bin/env python3
"""Judge the routed-netlist scan shift run against the scan description that drove it."""

import argparse
import pathlib
import re
import sys

import stil_reader

SHOWN = 5
SUMMARY = re.compile(r"^chain (?P<name>\S+) cells_checked (?P<checked>\d+) cell_mismatches (?P<cell_bad>\d+) "
                     r"unloaded (?P<unloaded>\d+) unload_mismatches (?P<unload_bad>\d+)$")
CELL = re.compile(r"^cell (?P<name>\S+) load (?P<load>\d+) cell (?P<index>\d+) expected (?P<expected>[01]) "
                  r"got (?P<seen>[01xXzZ])$")
UNLOAD = re.compile(r"^unload (?P<name>\S+) vector (?P<vector>\d+) output (?P<output>\d+) expected (?P<expected>[01]) "
                    r"got (?P<seen>[01xXzZ])$")
APPLIED = re.compile(r"^timing (?P<event>rise|fall|strobe|period|inputs (?P<count>\d+)) at (?P<at>-?[0-9.]+)$")
SHIFT_PROCEDURE = "load_unload"
TOTALS = re.compile(r"^loads (?P<loads>\d+) of (?P<planned>\d+) vectors (?P<vectors>\d+) "
                    r"other_mismatches (?P<other>\d+)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--description", required=True, type=pathlib.Path)
    parser.add_argument("--report", required=True, type=pathlib.Path)
    parser.add_argument("--status", required=True, type=pathlib.Path)
    parser.add_argument("--log", type=pathlib.Path, help="simulator log, whose first error is shown")
    parser.add_argument("--chains", required=True, type=int, help="chains of the design")
    args = parser.parse_args()

    problems = []
    try:
        description = stil_reader.Description(args.description)
    except (stil_reader.StilError, OSError, ValueError) as error:
        print(f"  {error}")
        print(f"FAIL scan routed: {args.description} could not be read")
        return 1

    # DESCRIBED TIMES
    try:
        tables = {stil_reader.unquote(statement.words[1])
                  for statement in description.procedures.get(SHIFT_PROCEDURE, []) if statement.keyword == "W"}
        if len(tables) != 1:
            raise stil_reader.StilError(f"{SHIFT_PROCEDURE} names {len(tables)} waveform tables, one is expected")
        table = tables.pop()
        waveforms = description.waveform_tables.get(table, {"waveforms": {}})["waveforms"]
        clocks = [signal for signal, shape in waveforms.items() if "P" in shape]
        timing = stil_reader.Timing(description, table, clocks)
    except (stil_reader.StilError, IndexError) as error:
        print(f"  {error}")
        print(f"FAIL scan routed: the timing of {args.description} could not be read")
        return 1
    described = [("rise", timing.rise), ("fall", timing.fall), ("strobe", timing.strobe), ("period", timing.period)]
    for at in set(timing.input_times.values()):
        count = sum(1 for time in timing.input_times.values() if time == at)
        described.append((f"inputs {count}", at))
    described.sort(key=lambda event: (event[1], event[0]))
    applied = []

    chains = {chain["name"]: chain for chain in description.chains}
    cells = [(chain["name"], position, cell) for chain in description.chains
             for position, cell in enumerate(chain["cells"])]
    if len(chains) != args.chains:
        problems.append(f"the description holds {len(chains)} chains, the design has {args.chains}")

    status = args.status.read_text().strip() if args.status.exists() else ""
    if status != "0":
        problems.append(f"the simulation exited {status or 'without a status'}")
        if args.log and args.log.exists():
            errors = [line for line in args.log.read_text(errors="replace").splitlines() if "error" in line.lower()]
            if errors:
                problems.append(f"first simulator error: {errors[0][:300]}")

    summaries = {}
    details = {name: [] for name in chains}
    totals = None
    if not args.report.exists():
        problems.append(f"{args.report} not found")
    else:
        for number, line in enumerate(args.report.read_text().splitlines(), 1):
            if match := SUMMARY.match(line):
                summaries[match["name"]] = {key: int(value) for key, value in match.groupdict().items() if key != "name"}
            elif match := CELL.match(line):
                index = int(match["index"])
                if index >= len(cells) or cells[index][0] != match["name"]:
                    problems.append(f"{args.report} line {number} names cell {index}, which {match['name']} lacks")
                    continue
                _, position, cell = cells[index]
                details.setdefault(match["name"], []).append(
                    f"cell {position} {cell} holds {match['seen']} after load {match['load']}, "
                    f"expected {match['expected']}")
            elif match := UNLOAD.match(line):
                details.setdefault(match["name"], []).append(
                    f"unload vector {match['vector']} at {chains.get(match['name'], {}).get('ScanOut')} gave "
                    f"{match['seen']}, expected {match['expected']}")
            elif match := APPLIED.match(line):
                applied.append((match["event"], float(match["at"])))
            elif match := TOTALS.match(line):
                totals = {key: int(value) for key, value in match.groupdict().items()}
            else:
                problems.append(f"{args.report} line {number} not understood")
        if totals is None:
            problems.append(f"{args.report} has no totals line")
        elif totals["loads"] != totals["planned"] or totals["loads"] == 0:
            problems.append(f"{totals['loads']} of {totals['planned']} loads were checked")
        elif totals["other"]:
            problems.append(f"{totals['other']} strobes of outputs outside the chains differ")

    # The harness must have applied the described times, not times of its own.
    if args.report.exists():
        unmatched = list(applied)
        mistimed = []
        for event, at in described:
            match = next((index for index, (name, time) in enumerate(unmatched)
                          if name == event and abs(time - at) < 0.0005), None)
            if match is None:
                times = [f"{time:.3f} ns" for name, time in unmatched if name == event]
                applied_at = f"applied it at {', '.join(times)}" if times else "never applied it"
                mistimed.append(f"the description has {event} at {at:.3f} ns, the harness {applied_at}")
            else:
                del unmatched[match]
        mistimed += [f"the harness applied {event} at {at:.3f} ns, which the description lacks"
                     for event, at in unmatched]
        if not mistimed:
            print("  applied in each vector: " + ", ".join(
                f"{event.split()[1]} inputs at {at:g} ns" if event.startswith("inputs") else f"{event} at {at:g} ns"
                for event, at in described))
        problems += mistimed

    loads = totals["loads"] if totals else 0
    lengths = []
    for name, chain in chains.items():
        summary = summaries.get(name)
        if summary is None:
            problems.append(f"{name}: not reported by the simulation")
            continue
        length = chain["length"]
        lengths.append(str(length))
        print(f"  {name} on {chain['clock']}: {length} cells, {summary['checked']} cell checks with "
              f"{summary['cell_bad']} mismatches, {summary['unloaded']} bits unloaded at {chain['ScanOut']} with "
              f"{summary['unload_bad']} mismatches")
        for detail in details.get(name, [])[:SHOWN]:
            print(f"      {detail}")
        if summary["cell_bad"]:
            problems.append(f"{name}: {summary['cell_bad']} cell checks differ")
        if summary["unload_bad"]:
            problems.append(f"{name} unload: {summary['unload_bad']} bits at {chain['ScanOut']} differ")
        if summary["checked"] != loads * length:
            problems.append(f"{name}: {summary['checked']} cell checks, expected {loads} loads of {length}")
        if summary["unloaded"] != loads * length:
            problems.append(f"{name}: {summary['unloaded']} bits unloaded, expected {loads} loads of {length}")
    for name in summaries:
        if name not in chains:
            problems.append(f"the simulation reports {name}, which the description lacks")

    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    if lengths:
        print(f"{verdict} scan routed: {len(lengths)} chains of {' '.join(lengths)} cells, {loads} loads checked "
              f"cell by cell and unloaded")
    else:
        print(f"{verdict} scan routed: no chain was reported")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
