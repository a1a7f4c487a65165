#!/usr/bin/env python3
"""Power by phase of the workload run: windows and net activity from a gate-level dump, and the report."""

import argparse
import pathlib
import re
import sys

WINDOWS = ("whole", "binning", "readout")
GROUPS = ("total", "clock", "sequential", "combinational", "macro")
LANE_VALID_BIT = 0
MIN_BINNING_NS = 1000.0
INSTANCE_TOLERANCE = 0.001


class PowerError(Exception):
    pass


# DUMP MODULE

DUMP_MODULE = """module power_dump;
  string file;
  initial begin
    if (!$value$plusargs("power_vcd=%s", file)) $fatal(1, "no +power_vcd=FILE");
    $dumpfile(file);
    $dumpvars(1, {scope});
  end
endmodule
bind {top} power_dump u_power_dump();
"""


def write_dump_module(args):
    top = args.scope.split(".")[0]
    pathlib.Path(args.out).write_text(DUMP_MODULE.replace("{scope}", args.scope).replace("{top}", top))


# VCD READING

def read_header(vcd, scope):
    """Bits of the variables declared directly in scope, as code -> list of net names, MSB first."""
    path = []
    codes = {}
    timescale = None
    words = []
    for line in vcd:
        words += line.split()
        if not words or words[-1] != b"$end":
            continue
        key = words[0]
        if key == b"$scope":
            path.append(words[2].decode())
        elif key == b"$upscope":
            path.pop()
        elif key == b"$timescale":
            timescale = b"".join(words[1:-1]).decode()
        elif key == b"$var" and ".".join(path) == scope:
            code = words[3].decode()
            name = words[4].decode().lstrip("\\")
            width = int(words[2])
            if len(words) > 6 and width > 1:
                high, low = (int(value) for value in re.findall(rb"-?\d+", words[5]))
                step = -1 if high > low else 1
                bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
            else:
                bits = [name]
            codes.setdefault(code, []).extend(bits)
        elif key == b"$enddefinitions":
            break
        words = []
    else:
        raise PowerError("the dump has no $enddefinitions")
    if not codes:
        raise PowerError(f"the dump declares nothing in scope {scope}")
    units = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}
    match = re.fullmatch(r"(\d+)\s*([munpf]?s)", timescale or "")
    if not match:
        raise PowerError(f"timescale {timescale!r} is not understood")
    return codes, int(match.group(1)) * units[match.group(2)]


def changes(vcd, wanted):
    """Yield (time, code, value) for the codes in wanted, with value as bytes, MSB first."""
    time = 0
    for line in vcd:
        first = line[:1]
        if first == b"#":
            time = int(line[1:])
        elif first in (b"0", b"1", b"x", b"z", b"X", b"Z"):
            code = line[1:].rstrip()
            if code in wanted:
                yield time, code, first
        elif first in (b"b", b"B"):
            value, code = line[1:].split()
            if code in wanted:
                yield time, code, value
        elif first in (b"r", b"R"):
            continue
        elif first == b"$" or not line.strip():
            continue
        else:
            raise PowerError(f"line not understood in the dump: {line[:60]!r}")
        if time < 0:
            raise PowerError("negative time in the dump")
    yield time, None, None


def widen(value, width):
    value = value.lower()
    if len(value) < width:
        value = (b"x" if value[:1] in (b"x", b"z") else b"0") * (width - len(value)) + value
    return value[-width:]


# WINDOWS

def port_waves(path, scope):
    """Changes of the ports that place the windows, as name -> list of (ns, value)."""
    with open(path, "rb") as vcd:
        codes, unit_ns = read_header(vcd, scope)
        names = {"readout_busy": None, "m_axis_tvalid": None,
                 f"lane_a_data[{LANE_VALID_BIT}]": None, f"lane_b_data[{LANE_VALID_BIT}]": None}
        wanted = {}
        for code, bits in codes.items():
            for index, bit in enumerate(bits):
                if bit in names:
                    wanted.setdefault(code.encode(), []).append((bit, index, len(bits)))
        found = {bit for entries in wanted.values() for bit, _, _ in entries}
        missing = sorted(set(names) - found)
        if missing:
            raise PowerError(f"the dump has no {', '.join(missing)} in {scope}")
        waves = {name: [] for name in names}
        end = 0
        for time, code, value in changes(vcd, wanted):
            end = time
            if code is None:
                break
            for name, index, width in wanted[code]:
                bit = chr(widen(value, width)[index])
                wave = waves[name]
                if not wave or wave[-1][1] != bit:
                    wave.append((time * unit_ns, bit))
    return waves, end * unit_ns


def spans(wave, level, end):
    """Spans in which the signal stays at level, as (start, stop)."""
    result = []
    for index, (time, value) in enumerate(wave):
        if value == level:
            stop = wave[index + 1][0] if index + 1 < len(wave) else end
            result.append((time, stop))
    return result


def find_windows(waves, end):
    """The binning window is the longest span in which both lanes hold valid high and no readout runs.
    The readout window is the streaming part of the next readout, from the rise of m_axis_tvalid to its
    last fall while readout_busy is high."""
    binning = (0.0, 0.0)
    lane_a = spans(waves[f"lane_a_data[{LANE_VALID_BIT}]"], "1", end)
    lane_b = spans(waves[f"lane_b_data[{LANE_VALID_BIT}]"], "1", end)
    for low_start, low_stop in spans(waves["readout_busy"], "0", end):
        for a_start, a_stop in lane_a:
            for b_start, b_stop in lane_b:
                start = max(low_start, a_start, b_start)
                stop = min(low_stop, a_stop, b_stop)
                if stop - start > binning[1] - binning[0]:
                    binning = (start, stop)
    if binning[1] - binning[0] < MIN_BINNING_NS:
        raise PowerError(f"no span of {MIN_BINNING_NS} ns in which both lanes deliver words and no readout runs")

    for high_start, high_stop in spans(waves["readout_busy"], "1", end):
        if high_start < binning[1]:
            continue
        streaming = [span for span in spans(waves["m_axis_tvalid"], "1", end)
                     if high_start <= span[0] < high_stop]
        if streaming:
            readout = (streaming[0][0], min(streaming[-1][1], high_stop))
            break
    else:
        raise PowerError("no readout with m_axis_tvalid high after the binning window")
    return {"whole": (0.0, end), "binning": binning, "readout": readout}


# NET ACTIVITY

def count_activity(path, scope, windows):
    """Transitions between 0 and 1 and time high of every bit in scope, within each window. A value
    counts once time moves on, so a bit that returns within one time step makes no transition."""
    with open(path, "rb") as vcd:
        codes, unit_ns = read_header(vcd, scope)
        keys = list(codes)
        names = [bit for code in keys for bit in codes[code]]
        slots = {}
        total = 0
        for code in keys:
            width = len(codes[code])
            slots[code.encode()] = (total, width)
            total += width
        marks = sorted({round(windows[name][edge] / unit_ns) for name in WINDOWS for edge in (0, 1)})
        snapshots = {}
        toggles = [0] * total
        high = [0] * total
        value = [b"x"] * total
        since = [0] * total
        pending = {}
        now = 0

        def snapshot(time):
            partial = [high[slot] + (time - since[slot] if value[slot] == b"1" else 0) for slot in range(total)]
            snapshots[time] = (toggles[:], partial)

        def settle(time):
            for (base, width), new in pending.items():
                if width > 1:
                    new = widen(new, width)
                for bit in range(width):
                    slot = base + bit
                    level = new[bit:bit + 1]
                    old = value[slot]
                    if level == old:
                        continue
                    if old == b"1":
                        high[slot] += time - since[slot]
                        if level == b"0":
                            toggles[slot] += 1
                    elif old == b"0" and level == b"1":
                        toggles[slot] += 1
                    value[slot] = level
                    since[slot] = time
            pending.clear()

        for time, code, new in changes(vcd, slots):
            if time != now:
                settle(now)
                while marks and marks[0] < time:
                    snapshot(marks.pop(0))
                now = time
            if code is None:
                break
            pending[slots[code]] = new.lower()
        settle(now)
        for mark in marks:
            if mark < now:
                raise PowerError(f"mark {mark} was passed without a snapshot")
            snapshot(mark)

    result = {}
    for name in WINDOWS:
        start, stop = (round(windows[name][edge] / unit_ns) for edge in (0, 1))
        if stop <= start:
            raise PowerError(f"window {name} is empty")
        length_ns = (stop - start) * unit_ns
        first, last = snapshots[start], snapshots[stop]
        result[name] = {bit: ((last[0][slot] - first[0][slot]) / length_ns,
                              (last[1][slot] - first[1][slot]) / (stop - start))
                        for slot, bit in enumerate(names)}
    return result


def write_activity(args):
    waves, end = port_waves(args.vcd, args.scope)
    windows = find_windows(waves, end)
    if args.binning:
        windows["binning"] = tuple(args.binning)
    if args.readout:
        windows["readout"] = tuple(args.readout)
    activity = count_activity(args.vcd, args.scope, windows)
    out = pathlib.Path(args.out_dir)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "windows.tsv", "w") as table:
        table.write("window\tstart_ns\tend_ns\n")
        for name in WINDOWS:
            table.write(f"{name}\t{windows[name][0]:.3f}\t{windows[name][1]:.3f}\n")
    for name in WINDOWS:
        with open(out / f"activity_{name}.tcl", "w") as tcl:
            tcl.write(f"# {name} {windows[name][0]:.3f} {windows[name][1]:.3f} ns, transitions per ns and duty\n")
            for bit, (density, duty) in sorted(activity[name].items()):
                tcl.write(f"set {{net_activity({bit})}} {{{density:.6g} {duty:.6g}}}\n")
        toggling = sum(1 for density, _ in activity[name].values() if density > 0)
        print(f"{name:8s} {windows[name][0]:12.3f} {windows[name][1]:12.3f} ns  "
              f"{len(activity[name])} nets, {toggling} toggling")


# REPORT

def read_results(directory):
    """Pin counts of the power session and its report_power table of each window, in W."""
    directory = pathlib.Path(directory)
    pins = {}
    for line in (directory / "pins.txt").read_text().splitlines():
        words = line.split()
        if words[:1] != ["PINS"] or len(words) != 5:
            raise PowerError(f"unparsed line in pins.txt: {line}")
        pins[words[1]] = tuple(int(value) for value in words[2:])
    results = {}
    for name in WINDOWS:
        if name not in pins:
            raise PowerError(f"pins.txt has no pin count of window {name}")
        annotated, refused, count = pins[name]
        if annotated + refused != count:
            raise PowerError(f"window {name}: {count - annotated - refused} of {count} pins have no activity from the dump")
        table = {}
        for line in (directory / f"power_{name}.rpt").read_text().splitlines():
            words = line.split()
            if words and words[0].lower() in GROUPS:
                try:
                    table[words[0].lower()] = [float(value) for value in words[1:5]]
                except ValueError:
                    raise PowerError(f"power_{name}.rpt: unparsed line {line}")
        if set(table) != set(GROUPS):
            raise PowerError(f"power_{name}.rpt has no full table, only {sorted(table)}")
        results[name] = table

        instances_sum = instance_total(directory / f"instances_{name}.tsv")
        report_total = table["total"][3]
        if abs(instances_sum - report_total) > INSTANCE_TOLERANCE * report_total:
            raise PowerError(f"window {name}: the instances sum to {instances_sum * 1e3:.4f} mW against the "
                             f"report's {report_total * 1e3:.4f} mW")
    return results, pins


def instance_total(path):
    """Sum of total_w over a power table per instance, in W."""
    columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    total = 0.0
    with open(path) as table:
        if table.readline().rstrip("\n").split("\t") != columns:
            raise PowerError(f"{path.name} has not the columns {' '.join(columns)}")
        count = 0
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                total += float(fields[5])
            except (IndexError, ValueError):
                raise PowerError(f"{path.name}:{number}: unparsed line")
            count += 1
    if not count:
        raise PowerError(f"{path.name} has no instances")
    return total


def read_limits(entries, level):
    """Limits in mW of one level, from entries of level:binning:readout:whole."""
    limits = {}
    for entry in entries:
        words = entry.split(":")
        try:
            name, binning, readout, whole = words
            limits[name] = {"binning": float(binning), "readout": float(readout), "whole": float(whole)}
        except ValueError:
            raise PowerError(f"power limit {entry!r} is not level:binning:readout:whole in mW")
    if level not in limits:
        raise PowerError(f"no power limits for level {level}")
    return limits[level]


def report(args):
    limits = read_limits(args.limits, args.level)
    if args.estimate:
        return estimate(args, limits)
    if args.signoff_mw is None:
        raise PowerError("no sign-off power figure to hold against the whole-workload limit")
    results, pins = read_results(args.dir)
    windows = {}
    for line in (pathlib.Path(args.dir) / "windows.tsv").read_text().splitlines()[1:]:
        name, start, stop = line.split("\t")
        windows[name] = (float(start), float(stop))
    lines = ["Power by phase of the workload run (typical corner), mW", ""]
    shown = [group for group in GROUPS if group != "clock"]
    header = f"{'window':8s} {'start ns':>11s} {'end ns':>11s} " + " ".join(f"{group:>13s}" for group in shown)
    lines += [header, "-" * len(header)]
    for name in WINDOWS:
        start, stop = windows[name]
        values = " ".join(f"{results[name][group][3] * 1e3:13.3f}" for group in shown)
        lines.append(f"{name:8s} {start:11.3f} {stop:11.3f} {values}")
    lines.append("")
    annotated, refused, count = pins["whole"]
    lines.append("The session has no clocks, so clock buffers and gates are counted as combinational.")
    lines.append(f"{annotated} of {count} pins take their activity from the dump, and {refused} on nets driven by "
                 "SRAMs the timer's own.")
    whole = results["whole"]["total"][3] * 1e3
    difference = (whole - args.signoff_mw) / args.signoff_mw * 100
    lines.append(f"whole workload {whole:.3f} mW against sign-off's {args.signoff_mw:.3f} mW ({difference:+.2f} %)")

    figures = {"binning": ("binning window", results["binning"]["total"][3] * 1e3),
               "readout": ("readout window", results["readout"]["total"][3] * 1e3),
               "whole": ("whole workload (sign-off)", args.signoff_mw)}
    lines += ["", f"Limits of {args.level}, mW", f"{'':26s} {'power':>8s} {'limit':>8s} {'margin':>8s}"]
    failures = []
    for key, (title, value) in figures.items():
        margin = limits[key] - value
        lines.append(f"{title:26s} {value:8.4f} {limits[key]:8.4f} {margin:+8.4f}")
        if margin < 0:
            failures.append(f"{title} {value:.4f} mW is above the limit of {limits[key]:.4f} mW")
    if abs(difference) > args.tolerance_pct:
        failures.append(f"whole workload differs from sign-off by {difference:+.2f} %, more than {args.tolerance_pct} %")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    for failure in failures:
        print(f"FAIL power-phases: {args.level}: {failure}")
    if failures:
        return 1
    print(f"PASS power-phases: {args.level}, binning {figures['binning'][1]:.3f} mW, readout {figures['readout'][1]:.3f} mW, "
          f"whole workload {args.signoff_mw:.3f} mW, each within its limit")
    return 0


def estimate(args, limits):
    """The windows of a layout before routing, with placement parasitics, beside the limits. Not held."""
    results, pins = read_results(args.dir)
    lines = [f"Estimated power by phase of {args.level} before routing (typical corner, placement parasitics), mW", "",
             f"{'window':8s} {'total':>9s} {'limit':>9s} {'margin':>9s}"]
    for name in WINDOWS:
        value = results[name]["total"][3] * 1e3
        limit = limits[name]
        lines.append(f"{name:8s} {value:9.3f} {limit:9.3f} {limit - value:+9.3f}")
    annotated, refused, count = pins["whole"]
    lines.append("")
    lines.append(f"{annotated} of {count} pins take their activity from the dump. The whole window stands in for "
                 "sign-off's figure, and routing has moved these figures by 0.3 to 0.7 mW, so they judge a trial "
                 "against another and are not held.")
    text = "\n".join(lines) + "\n"
    pathlib.Path(args.out).write_text(text)
    print(text, end="")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    dump = commands.add_parser("dump-module")
    dump.add_argument("--scope", default="vaduz_hist_tb.dut")
    dump.add_argument("--out", required=True)
    activity = commands.add_parser("activity")
    activity.add_argument("--vcd", required=True)
    activity.add_argument("--scope", default="vaduz_hist_tb.dut")
    activity.add_argument("--out-dir", required=True)
    activity.add_argument("--binning", nargs=2, type=float, metavar=("START_NS", "END_NS"))
    activity.add_argument("--readout", nargs=2, type=float, metavar=("START_NS", "END_NS"))
    summary = commands.add_parser("report")
    summary.add_argument("--dir", required=True)
    summary.add_argument("--signoff-mw", type=float)
    summary.add_argument("--tolerance-pct", type=float, default=5.0)
    summary.add_argument("--level", required=True)
    summary.add_argument("--limits", nargs="*", default=[], metavar="LEVEL:BINNING:READOUT:WHOLE",
                         help="window and whole-workload limits in mW of each level")
    summary.add_argument("--estimate", action="store_true", help="a layout before routing: print, hold nothing")
    summary.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        if args.command == "dump-module":
            write_dump_module(args)
        elif args.command == "activity":
            write_activity(args)
        else:
            return report(args)
    except (PowerError, OSError) as error:
        print(f"FAIL power-phases: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
