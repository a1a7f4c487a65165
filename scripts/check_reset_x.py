#!/usr/bin/env python3
"""Judge the four-state reset runs: no control output and no clock gate enable may be unknown once every reset
has been released."""

import pathlib
import re
import sys

OUTPUTS = ("m_axis_tvalid", "m_axis_tlast", "m_axis_tuser", "readout_busy", "ring_out", "scan_out")
MIN_CYCLES = 300

# Every clock gate of the core, by its wrapper's instance below the top, with generate indices as [*]. Each
# entry must report from every run, and a gate that matches none fails, so that a new gate is listed here.
GATES = (
    "g_bank[*].u_bank.u_d_gate",
    "g_bank[*].u_bank.u_u_gate",
    "g_bank[*].u_bank.u_written_gate",
    "u_dispatch.g_lane_gate[*].u_gate",
    "u_dispatch.g_queue[*].u_queue.u_gate",
    "u_readout.g_pair[*].u_gate",
    "u_readout.g_group[*].u_gate",
    "u_readout.u_decision_gate",
    "u_readout.u_entry_gate",
    "u_readout.u_issue_gate",
    "u_readout.u_spine_gate",
    "u_readout.u_sort_gate",
    "u_readout.u_peak_gate",
    "u_readout.u_window_gate",
    "u_readout.u_bin_gate",
    "u_window_table.u_read_a_gate",
    "u_window_table.u_read_b_gate",
    "u_window_table.g_entry[*].u_gate",
    "u_lane_a_fifo.g_entry[*].u_clock_gate",
    "u_lane_b_fifo.g_entry[*].u_clock_gate",
    "u_stream_out.g_entry[*].u_gate",
    "u_stream_out.u_output_gate",
    "u_lane_a_link_checker.u_gate",
    "u_lane_b_link_checker.u_gate",
    "u_core_status.u_src_gate",
    "u_core_status.u_hold_gate",
    "u_core_status.u_dst_gate",
    "u_lane_a_status.u_src_gate",
    "u_lane_a_status.u_hold_gate",
    "u_lane_a_status.u_dst_gate",
    "u_lane_b_status.u_src_gate",
    "u_lane_b_status.u_hold_gate",
    "u_lane_b_status.u_dst_gate",
    "u_core_config.g_gated.u_gate",
)

OUTPUT_LINE = re.compile(r"^output (?P<name>\w+) unknown_samples (?P<count>\d+) first_unknown_ns (?P<first>[\d.]+)$")
GATE_LINE = re.compile(r"^gate (?P<name>\S+) samples (?P<samples>\d+) unknown_samples (?P<count>\d+) "
                       r"first_unknown_ns (?P<first>[\d.]+)$")
START_LINE = re.compile(r"^start unknown_outputs (?P<count>\d+)$")
RUN_LINE = re.compile(r"^run release_order (?P<order>[\d ]+) last_release_ns (?P<release>[\d.]+) "
                      r"watched_core_cycles (?P<cycles>\d+) samples (?P<samples>\d+)$")
GATE_NAME = re.compile(r"^reset_x_tb\.dut\.(?:u_core\.)?(?P<wrapper>\S+)\.u_gate$")


def judge(report, problems, unknown, gates):
    status_file = report.with_suffix(".status")
    if not status_file.exists():
        problems.append(f"{status_file}: no exit status")
        return 0
    status = status_file.read_text().strip()
    if status != "0":
        problems.append(f"{report.stem}: the simulation exited {status or 'without a status'}")
    if not report.exists():
        problems.append(f"{report}: no report")
        return 0

    seen = {}
    gate_count = 0
    listed = set()
    start = None
    cycles = 0
    for number, line in enumerate(report.read_text().splitlines(), 1):
        if match := OUTPUT_LINE.match(line):
            seen[match["name"]] = (int(match["count"]), float(match["first"]))
        elif match := GATE_LINE.match(line):
            gate_count += 1
            if int(match["samples"]) == 0:
                problems.append(f"{report.stem}: gate {match['name']} saw no clock edge while watched")
            name = GATE_NAME.match(match["name"])
            group = re.sub(r"\[\d+\]", "[*]", name["wrapper"]) if name else None
            if group in GATES:
                listed.add(group)
            else:
                problems.append(f"{report.stem}: gate {match['name']} is not in the list of gates")
            if int(match["count"]):
                unknown.add(match["name"])
                problems.append(f"{report.stem}: gate {match['name']} enable unknown in {match['count']} samples, "
                                f"first at {float(match['first']):.3f} ns")
        elif match := START_LINE.match(line):
            start = int(match["count"])
        elif match := RUN_LINE.match(line):
            cycles = int(match["cycles"])
            if int(match["samples"]) == 0:
                problems.append(f"{report.stem}: no sample was taken")
        else:
            problems.append(f"{report} line {number} not understood: {line.strip()}")

    for name in OUTPUTS:
        if name not in seen:
            problems.append(f"{report.stem}: {name} was not watched")
        elif seen[name][0]:
            unknown.add(name)
            problems.append(f"{report.stem}: {name} unknown in {seen[name][0]} samples, first at {seen[name][1]:.3f} ns")
    # Outputs that are defined before any reset mean that the run did not start from X.
    if start is None:
        problems.append(f"{report.stem}: no start line")
    elif start == 0:
        problems.append(f"{report.stem}: no output was unknown before the resets, so the run did not start from X")
    if gate_count == 0:
        problems.append(f"{report.stem}: no clock gate reported its enable")
    for group in GATES:
        if group not in listed:
            problems.append(f"{report.stem}: gate {group} did not report its enable")
    gates.add(gate_count)
    if cycles < MIN_CYCLES:
        problems.append(f"{report.stem}: watched {cycles} core cycles, fewer than {MIN_CYCLES}")
    return cycles


def main():
    reports = [pathlib.Path(argument) for argument in sys.argv[1:]]
    problems = []
    if not reports:
        problems.append("no report given")
    unknown = set()
    gates = set()
    cycles = [judge(report, problems, unknown, gates) for report in reports]
    if len(gates) > 1:
        problems.append(f"the runs report different numbers of clock gates: {sorted(gates)}")
    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} reset_x: {len(OUTPUTS)} control outputs and {max(gates, default=0)} clock gate enables "
          f"({len(GATES)} listed gates) over "
          f"{min(cycles, default=0)} core cycles after the last reset release, {len(reports)} runs, "
          f"unknown: {', '.join(sorted(unknown)) or 'none'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
