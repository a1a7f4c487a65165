#!/usr/bin/env python3
"""Check that every hand-off view is present and readable, and that the Liberty models carry the lane windows."""

import argparse
import os
import re
import sys

# The design's top module, which names its views: set from --design
DESIGN = None
CLOCKS = ("core_clk", "lane_a_clk", "lane_b_clk", "ring_clk")
LANE_BITS = 21
# The SRAM's fast view is at -55 C and the written model takes its temperature, so either stands for the
# fast corner.
CORNER_CONDITIONS = {"slow": (1.08, (125.0,)), "typ": (1.20, (25.0,)), "fast": (1.32, (-40.0, -55.0))}
# Held by case analysis in the model's mode, so the model has no arc on them
HELD = ("scan_en", "test_mode")
MODES = ("func", "shift", "capture")
TEST_CORE_PERIOD = 40.0
# What a written SDC must not need: a file, a package or a helper of the sign-off installation
OUTSIDE = re.compile(r"^\s*(source|package\s+require|load)\b|/opt/signoff|\b(at_mean_arrival|mean_clock_arrival|clock_arrival)\b"
                     r"|\[\s*(file|info\s+script|open|glob)\b|\benv\(", re.M)


class ViewError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ViewError(f"{os.path.basename(path)}: {error.strerror}")


# LIBERTY
TOKEN = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*);|(\w+)\s*\(((?:[^()"]|"[^"]*")*)\)\s*;)',
                   re.S)


def parse_liberty(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = {"name": "", "args": "", "attributes": {}, "groups": []}
    stack = [root]
    position = 0
    while position < len(text):
        if not text[position:].strip():
            break
        match = TOKEN.match(text, position)
        if not match:
            raise ViewError(f"Liberty text not understood near: {text[position:position + 60].strip()!r}")
        position = match.end()
        if match.group(1):
            group = {"name": match.group(1), "args": match.group(2).strip().strip('"'), "attributes": {}, "groups": []}
            stack[-1]["groups"].append(group)
            stack.append(group)
        elif match.group(3):
            if len(stack) == 1:
                raise ViewError("unbalanced braces in the Liberty file")
            stack.pop()
        elif match.group(4):
            stack[-1]["attributes"][match.group(4)] = match.group(5).strip().strip('"')
        else:
            stack[-1]["attributes"][match.group(6)] = match.group(7)
    if len(stack) != 1:
        raise ViewError("the Liberty file ends inside a group")
    return root


def first_value(group):
    for table in group["groups"]:
        values = re.findall(r"-?\d+(?:\.\d+)?(?:e-?\d+)?", table["attributes"].get("values", ""))
        if values:
            return float(values[0])
    return None


def check_liberty(path, corner):
    library = parse_liberty(read_text(path))
    libraries = [group for group in library["groups"] if group["name"] == "library"]
    if len(libraries) != 1:
        raise ViewError(f"{len(libraries)} library groups")
    library = libraries[0]
    voltage, temperatures = CORNER_CONDITIONS[corner]
    if abs(float(library["attributes"].get("nom_voltage", "nan")) - voltage) > 1e-6 or \
       float(library["attributes"].get("nom_temperature", "nan")) not in temperatures:
        raise ViewError(f"conditions {library['attributes'].get('nom_voltage')} V,"
                        f" {library['attributes'].get('nom_temperature')} C are not the {corner} corner's")
    cells = [group for group in library["groups"] if group["name"] == "cell" and group["args"] == DESIGN]
    if len(cells) != 1:
        raise ViewError(f"no cell {DESIGN}")
    pins = {}
    for group in cells[0]["groups"]:
        members = [group] if group["name"] == "pin" else [pin for pin in group["groups"] if pin["name"] == "pin"] \
            if group["name"] == "bus" else []
        for pin in members:
            pins[pin["args"]] = pin
    missing = []
    setups = []
    holds = []
    for lane in ("a", "b"):
        clock = f"lane_{lane}_clk"
        for bit in range(LANE_BITS):
            name = f"lane_{lane}_data[{bit}]"
            if name not in pins:
                missing.append(f"{name} has no pin")
                continue
            arcs = {}
            for timing in pins[name]["groups"]:
                if timing["name"] == "timing" and timing["attributes"].get("related_pin") == clock:
                    arcs[timing["attributes"].get("timing_type")] = timing
            for kind, found in (("setup_rising", setups), ("hold_rising", holds)):
                if kind not in arcs:
                    missing.append(f"{name} has no {kind} arc against {clock}")
                    continue
                value = first_value(arcs[kind])
                if value is None:
                    missing.append(f"{name} {kind} arc has no values")
                else:
                    found.append(value)

    # OTHER PORTS AND CLOCK INSERTION
    insertion = {}
    for name, pin in sorted(pins.items()):
        kinds = {timing["attributes"].get("timing_type") for timing in pin["groups"] if timing["name"] == "timing"}
        direction = pin["attributes"].get("direction")
        if name in CLOCKS:
            for kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind not in kinds:
                    missing.append(f"clock {name} has no {kind}")
            latest = [first_value(timing) for timing in pin["groups"] if timing["name"] == "timing"
                      and timing["attributes"].get("timing_type") == "max_clock_tree_path"]
            if latest and latest[0] is not None:
                insertion[name] = latest[0]
        elif name in HELD:
            continue
        elif direction == "input" and "setup_rising" not in kinds:
            missing.append(f"input {name} has no setup arc against a clock")
        elif direction == "output" and "rising_edge" not in kinds:
            missing.append(f"output {name} has no arc from a clock")
    if missing:
        raise ViewError("; ".join(missing[:4]) + (f" and {len(missing) - 4} more" if len(missing) > 4 else ""))
    return (f"{len(pins)} pins; setup {min(setups):.3f} to {max(setups):.3f}, hold {min(holds):.3f} to"
            f" {max(holds):.3f} ns on all {2 * LANE_BITS} lane bits at the smallest slews; latest insertion "
            + ", ".join(f"{clock} {insertion.get(clock, float('nan')):.3f}" for clock in CLOCKS))


# LEF
def check_lef(path, ports):
    text = read_text(path)
    if not re.search(rf"^MACRO {DESIGN}\s*$", text, re.M) or not re.search(r"^\s*CLASS BLOCK", text, re.M):
        raise ViewError(f"no block macro {DESIGN}")
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise ViewError("no SIZE")
    pins = {}
    for match in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", text, re.M | re.S):
        pins[match.group(1)] = match.group(2)
    problems = [f"port {port} has no pin" for port in sorted(ports - set(pins))]
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if supply not in pins:
            problems.append(f"no supply pin {supply}")
            continue
        layers = set(re.findall(r"LAYER (\S+) ;", pins[supply]))
        if f"USE {use}" not in pins[supply]:
            problems.append(f"{supply} is not USE {use}")
        if layers != {"TopMetal1"}:
            problems.append(f"{supply} is on {', '.join(sorted(layers)) or 'no layer'}, not TopMetal1 alone")
    obstructions = re.search(r"^  OBS\n(.*?)^  END\s*$", text, re.M | re.S)
    if not obstructions:
        problems.append("no obstructions")
    if "TopMetal2" in text:
        problems.append("TopMetal2, the SoC's layer, is used")
    if problems:
        raise ViewError("; ".join(problems[:4]))
    obstruction_layers = sorted(set(re.findall(r"LAYER (\S+) ;", obstructions.group(1))))
    return (f"{size.group(1)} x {size.group(2)} um, {len(pins)} pins, supplies on TopMetal1,"
            f" obstructions on {', '.join(obstruction_layers)}")


# NETLISTS
def module_ports(text):
    header = re.search(rf"^module {DESIGN}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ViewError(f"no module {DESIGN}")
    ports = set()
    body = text[header.end():text.find("endmodule")]
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        direction, high, low, name = declaration.groups()
        if high is None:
            ports.add(name)
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports.add(f"{name}[{bit}]")
    return ports


def check_netlist(path, with_supplies):
    text = read_text(path)
    ports = module_ports(text)
    instances = len(re.findall(r"^\s*\w+\s+\S+\s*\(\.", text, re.M))
    supplies = {"VDD", "VSS"} <= ports
    if with_supplies != supplies:
        raise ViewError("supply ports VDD and VSS are " + ("missing" if with_supplies else "present"))
    if with_supplies and not re.search(r"\.VDD\(VDD\)", text):
        raise ViewError("no cell has its VDD connected")
    return ports, f"{len(ports)} ports, {instances} instances"


# SPEF
def check_spef(path):
    text = read_text(path)
    if not text.startswith("*SPEF"):
        raise ViewError("no *SPEF header")
    design = re.search(r'^\*DESIGN\s+"?([^"\s]+)', text, re.M)
    if not design or design.group(1) != DESIGN:
        raise ViewError(f"*DESIGN is not {DESIGN}")
    nets = len(re.findall(r"^\*D_NET", text, re.M))
    if not nets:
        raise ViewError("no *D_NET")
    return f"{nets} nets"


# SDC
def check_sdc(path, core_period, grade, mode):
    text = read_text(path)
    problems = [f"line {text.count(chr(10), 0, match.start()) + 1} needs more than the file: {match.group(0).strip()}"
                for match in OUTSIDE.finditer(text)]
    problems += [f"no clock {clock}" for clock in CLOCKS
                 if not re.search(rf"^create_clock .*-name {clock}\b", text, re.M)]
    problems += [f"{clock} is not propagated" for clock in CLOCKS
                 if not re.search(rf"^set_propagated_clock \[get_clocks {{{clock}}}\]", text, re.M)]
    if re.search(r"^set_driving_cell .*-library", text, re.M):
        problems.append("a driving cell names a library")
    if not re.search(r"^set_case_analysis", text, re.M):
        problems.append("no case analysis")
    # In capture only test_mode is held, and scan_en keeps its bound
    if mode == "capture":
        commands = re.sub(r"\\\n\s*", " ", text).splitlines()
        scan_en = re.compile(r"\[get_ports \{?scan_en\}?\]")
        if any(command.startswith("set_case_analysis") and scan_en.search(command) for command in commands):
            problems.append("scan_en is held by case analysis in capture")
        if not any(command.startswith("set_max_delay") and "-from" in command and scan_en.search(command)
                   for command in commands):
            problems.append("scan_en has no bound in capture")
    period = re.search(r"^create_clock -name core_clk -period (\S+)", text, re.M)
    if period and abs(float(period.group(1)) - core_period) > 1e-4:
        problems.insert(0, f"core_clk period {float(period.group(1)):g} ns, not the {core_period:g} ns of {grade}")
    if problems:
        raise ViewError("; ".join(problems[:4]))
    references = len(re.findall(r"-reference_pin", text))
    return (f"core_clk {core_period:g} ns, {len(text.splitlines())} lines, {references} port delays against a"
            " reference pin, nothing sourced")


def main():
    global DESIGN
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="top module, which names the views")
    parser.add_argument("--dir", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--lane-corners", nargs="+", required=True)
    parser.add_argument("--grades", nargs="+", required=True,
                        help="name:period of each grade, the prefix of its SDC files and its functional core period")
    args = parser.parse_args()
    DESIGN = args.design
    grades = [(grade.split(":")[0], float(grade.split(":")[1])) for grade in args.grades]
    view = lambda name: os.path.join(args.dir, name)

    rows = []
    failures = []
    notes = []

    def judge(name, file_name, check, how):
        try:
            result = check()
        except ViewError as error:
            failures.append(f"{name} ({file_name}): {error}")
            rows.append((name, file_name, "FAIL", how))
            return None
        rows.append((name, file_name, result if isinstance(result, str) else result[1], how))
        return result

    # GDS
    def gds():
        path = view(f"{DESIGN}.gds")
        try:
            with open(path, "rb") as handle:
                head = handle.read(4)
        except OSError:
            raise ViewError("missing, because the routed layout has not been streamed out")
        if head != b"\x00\x06\x00\x02":
            raise ViewError("not a GDSII stream")
        return f"{os.path.getsize(path) / 1e6:.1f} MB"
    judge("GDS", f"{DESIGN}.gds", gds, "copy of the flow's merged GDS")

    # NETLISTS
    netlist = judge("netlist", f"{DESIGN}.v", lambda: check_netlist(view(f"{DESIGN}.v"), False),
                    "write_verilog")
    judge("netlist with supplies", f"{DESIGN}_pg.v", lambda: check_netlist(view(f"{DESIGN}_pg.v"), True),
          "write_verilog -include_pwr_gnd")
    ports = netlist[0] if netlist else set()

    # ABSTRACT
    judge("LEF", f"{DESIGN}.lef", lambda: check_lef(view(f"{DESIGN}.lef"), ports), "write_abstract_lef")

    # TIMING MODELS AND PARASITICS
    for corner in args.corners:
        notes_path = view(f"{DESIGN}_{corner}.notes")
        try:
            corner_notes = dict(line.split(": ", 1) for line in read_text(notes_path).splitlines() if ": " in line)
        except ViewError as error:
            failures.append(f"{corner} corner: no notes of its session ({error})")
            corner_notes = {}
        liberty = corner_notes.get("liberty", f"{DESIGN}_{corner}.lib")
        parasitics = corner_notes.get("parasitics", "unknown")
        if "estimates" in parasitics:
            notes.append(f"the {corner} model rests on {parasitics}")
        judge(f"Liberty, {corner}", liberty, lambda: check_liberty(view(liberty), corner),
              f"write_timing_model, {corner} corner alone, func mode, no driving cell")
        judge(f"SPEF, {corner}", f"{DESIGN}_{corner}.spef", lambda: check_spef(view(f"{DESIGN}_{corner}.spef")),
              "extract_parasitics with the platform's rules, write_spef")

    # CONSTRAINTS
    # One copy for each grade, mode and corner, because the register nearest the mean clock arrival, which
    # the port budgets refer to, is found again at every corner.
    for grade, period in grades:
        for mode in MODES:
            core_period = period if mode == "func" else TEST_CORE_PERIOD
            for corner in args.corners:
                name = f"{grade}_{mode}_{corner}.sdc"
                judge(f"SDC, {grade}, {mode}, {corner}", name, lambda: check_sdc(view(name), core_period, grade, mode),
                      f"write_sdc -mode {mode}, CORE_PERIOD_NS {period:g}, {corner} corner alone, read after its SPEF")
    notes.append(f"the GDS, LEF, netlists, Liberty models and SPEF are the same for every grade"
                 f" ({', '.join(f'{grade} {period:g} ns' for grade, period in grades)}), because no timing arc"
                 " depends on the core period, and only the SDC differs")

    # LANE SKEW REPORTS
    for corner in args.lane_corners:
        name = f"lane_skew_{corner}.rpt"

        def lane_report():
            text = read_text(view(name))
            if not text.startswith(f"Lane capture at the {corner} corner"):
                raise ViewError("no title line")
            return f"{text.count(chr(10))} lines"
        judge(f"lane skew, {corner}", name, lane_report, "lane skew check")

    width = max(len(row[0]) for row in rows)
    file_width = max(len(row[1]) for row in rows)
    for name, file_name, result, how in rows:
        print(f"  {name:<{width}}  {file_name:<{file_width}}  {result}  [{how}]")
    for note in sorted(set(notes)):
        print(f"note: {note}")
    if failures:
        for failure in failures:
            print(f"  {failure}")
        print(f"FAIL handoff: {len(failures)} of {len(rows)} views missing or faulty")
        return 1
    print(f"PASS handoff: {len(rows)} views in {args.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
