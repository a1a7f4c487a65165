#!/usr/bin/env python3
"""Read the timing views back as a new user would, and compare the Liberty model and the hand-off SDC with the netlist."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile

# The design's top module, which names its views: set from --design
DESIGN = None
MODES = ("func", "shift", "capture")
# The committed constraints serve every size under the one name
CONSTRAINTS = "vaduz_hist"
LANES = ("a", "b")
SESSION_SCRIPT = "flow/readback_timing.tcl"
# The netlist is linked from Liberty alone, which the timer notes once.
ALLOWED_WARNINGS = ("LPN-0068",)


class ReadbackError(Exception):
    pass


# VIEWS
def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ReadbackError(f"{path}: {error.strerror}")


def port_declarations(netlist):
    text = read_text(netlist)
    header = re.search(rf"^module {DESIGN}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise ReadbackError(f"{netlist}: no module {DESIGN}")
    body = text[header.end():text.find("endmodule", header.end())]
    declarations = re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;", body, re.M)
    if not declarations:
        raise ReadbackError(f"{netlist}: module {DESIGN} declares no ports")
    return [(direction, (width or "").strip(), name) for direction, width, name in declarations]


def write_wrapper(declarations, path):
    names = [name for _, _, name in declarations]
    lines = [f"module {DESIGN}_context ({', '.join(names)});"]
    lines += [f"  {direction} {width + ' ' if width else ''}{name};" for direction, width, name in declarations]
    lines.append(f"  {DESIGN} u_block ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def port_constraints(text):
    """The hand-off constraints on the ports alone, for a model that has no inner pins.

    Port budgets then count from the clock edge at the pin, in the netlist and the model alike. A bound
    from a port that ignores clock latency keeps the latency, because the model holds it inside its arcs.
    """
    commands = re.sub(r"\\\n\s*", " ", text).splitlines()
    kept = []
    for command in commands:
        if command.startswith("current_design"):
            continue
        command = re.sub(r" -reference_pin \[get_pins \{[^}]*\}\]", "", command)
        if command.startswith("set_max_delay") and "-ignore_clock_latency" in command and \
                re.search(r"-from \[list \[get_ports|-from \[get_ports", command):
            command = command.replace(" -ignore_clock_latency", "")
        kept.append(command)
    return "\n".join(kept) + "\n"


def corner_notes(views, corner):
    path = os.path.join(views, f"{DESIGN}_{corner}.notes")
    notes = dict(line.split(": ", 1) for line in read_text(path).splitlines() if ": " in line)
    for field in ("liberty", "libraries"):
        if field not in notes:
            raise ReadbackError(f"{path}: no {field} line")
    return notes


def find_library(name, directories):
    for directory in directories:
        path = os.path.join(directory, name)
        if os.path.isfile(path):
            return path
    raise ReadbackError(f"library {name} is in none of {', '.join(directories)}")


# SESSIONS
def run_session(timer, workdir, environment, log_path, hidden=()):
    """One timer session in workdir. Hidden folders are covered by an empty one in a mount namespace
    of its own, so that nothing in them can be read."""
    command = shlex.split(timer) + [os.path.basename(SESSION_SCRIPT)]
    if hidden:
        empty = os.path.join(workdir, "empty")
        os.makedirs(empty, exist_ok=True)
        steps = ["set -e"]
        for path in hidden:
            steps.append(f"mount --bind {shlex.quote(empty)} {shlex.quote(path)}")
            steps.append(f"if [ -n \"$(ls -A {shlex.quote(path)})\" ]; then echo 'isolation failed: {path} is visible'; exit 3; fi")
        steps.append("echo 'isolated from: " + " ".join(hidden) + "'")
        steps.append(f"cd {shlex.quote(workdir)}")
        steps.append("exec " + " ".join(shlex.quote(part) for part in command))
        command = ["unshare", "--mount", "--propagation", "private", "sh", "-c", "\n".join(steps)]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, cwd=workdir, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=1800)
        except (OSError, subprocess.TimeoutExpired) as error:
            raise ReadbackError(f"{os.path.basename(log_path)}: the session did not run ({error})")
    text = read_text(log_path)
    if result.returncode != 0:
        tail = " | ".join(text.strip().splitlines()[-3:])
        raise ReadbackError(f"{os.path.basename(log_path)}: the session stopped with exit {result.returncode}: {tail}")
    warnings = [line for line in text.splitlines()
                if re.match(r"\[(WARNING|ERROR)", line) and not any(code in line for code in ALLOWED_WARNINGS)]
    if warnings:
        raise ReadbackError(f"{os.path.basename(log_path)}: {len(warnings)} warnings, first {warnings[0]}")


def read_dump(path, view):
    lines = read_text(path).splitlines()
    if not lines or not lines[0].startswith(f"readback {view} "):
        raise ReadbackError(f"{path}: no title line of the {view} view")
    slacks = {}
    insertion = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split()
        if fields[0] == "slack" and len(fields) == 7:
            mode, port, side, clock, group, slack = fields[1:]
            slacks[(mode, port, side, clock, group)] = float(slack)
        elif fields[0] == "insertion" and len(fields) == 5:
            insertion[(fields[1], fields[2])] = (float(fields[3]), float(fields[4]))
        else:
            raise ReadbackError(f"{path}:{number}: unparsed line: {line[:80]}")
    if not slacks or not insertion:
        raise ReadbackError(f"{path}: no port slacks or no insertion figures")
    return slacks, insertion


# COMPARISON
def by_clock(slacks, mode):
    """Worst slack of each port, side and clock over its path groups; bounds that end at no register
    are left out, because no timing arc of a model can hold them."""
    worst = {}
    for (slack_mode, port, side, clock, group), slack in slacks.items():
        if slack_mode != mode or clock == "-":
            continue
        key = (port, side, clock)
        worst[key] = min(slack, worst.get(key, slack))
    return worst


def compare(reference, other, tolerance, label, failures, names):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    for key in missing[:3]:
        failures.append(f"{label}: {' '.join(key)} is timed in the {names[0]} and not in the {names[1]}")
    for key in extra[:3]:
        failures.append(f"{label}: {' '.join(key)} is timed in the {names[1]} and not in the {names[0]}")
    if len(missing) + len(extra) > 6:
        failures.append(f"{label}: {len(missing)} paths missing and {len(extra)} extra in all")
    differences = sorted(((abs(other[key] - reference[key]), key) for key in set(reference) & set(other)), reverse=True)
    for difference, key in differences:
        if difference > tolerance:
            failures.append(f"{label}: {' '.join(key)} slack {other[key]:.4f} against {reference[key]:.4f} ns,"
                            f" {difference:.4f} apart, over {tolerance:.3f}")
    return differences[0] if differences else (0.0, ())


def lane_rows(netlist, model):
    rows = []
    for lane in LANES:
        for side in ("max", "min"):
            keys = [key for key in netlist if key[0].startswith(f"lane_{lane}_data[") and key[1] == side]
            if not keys:
                raise ReadbackError(f"lane {lane} has no {side} slacks in the netlist's timing")
            worst = min(keys, key=lambda key: netlist[key])
            apart = max(abs(model.get(key, float("inf")) - netlist[key]) for key in keys)
            rows.append((lane, "setup" if side == "max" else "hold", len(keys), worst[0], netlist[worst],
                         model.get(worst, float("nan")), apart))
    return rows


def main():
    global DESIGN
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="top module, which names the views")
    parser.add_argument("--views", required=True)
    parser.add_argument("--db", required=True, help="routed database, timed with the committed constraints")
    parser.add_argument("--constraints", required=True)
    parser.add_argument("--grades", nargs="+", required=True,
                        help="name:period of each grade, the prefix of its SDC files and its functional core period")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--liberty-dirs", nargs="+", required=True)
    parser.add_argument("--timer", required=True, help="command that runs a Tcl script in a fresh timer session")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="model against netlist, ns")
    parser.add_argument("--sdc-tolerance", type=float, required=True, help="hand-off SDC against committed SDC, ns")
    parser.add_argument("--hide", nargs="*", default=[], help="folders that an isolated session must not see")
    parser.add_argument("--threads", default="4")
    args = parser.parse_args()
    DESIGN = args.design
    grades = [tuple(grade.split(":", 1)) for grade in args.grades]
    # The first grade's functional SDC times the model and gives the budgets and clock insertion.
    base_func = f"{grades[0][0]}_func"

    os.makedirs(args.out, exist_ok=True)
    view = lambda name: os.path.join(args.views, name)
    hidden = sorted({os.path.realpath(path) for path in ["/opt/signoff", os.getcwd(), *args.hide] if os.path.isdir(path)})
    # A folder inside another hidden one (the build folder of a checkout) is covered with it.
    hidden = [path for path in hidden if not any(path.startswith(outer + os.sep) for outer in hidden)]
    failures = []
    report = [f"Read-back of the hand-off views in {args.views}", ""]
    report.append(f"Isolated sessions run in a temporary folder with copies of the views and with {', '.join(hidden)}"
                  " hidden. Slacks are in ns.")

    try:
        declarations = port_declarations(view(f"{DESIGN}.v"))
        wrapper = os.path.join(args.out, f"{DESIGN}_context.v")
        write_wrapper(declarations, wrapper)
    except ReadbackError as error:
        print(f"  {error}")
        print("FAIL readback: the views cannot be staged")
        return 1

    base_environment = {key: value for key, value in os.environ.items()
                        if key not in ("FLOW_HOME", "PDK_ROOT", "CORE_PERIOD_NS")}
    base_environment["NUM_THREADS"] = args.threads
    summary = []
    for corner in args.corners:
        report += ["", f"CORNER {corner}"]
        try:
            notes = corner_notes(args.views, corner)
            model = view(notes["liberty"])
            cells = [find_library(name.strip(), args.liberty_dirs) for name in notes["libraries"].split(",")]
            spef = view(f"{DESIGN}_{corner}.spef")
            sdc = {f"{grade}_{mode}": view(f"{grade}_{mode}_{corner}.sdc") for grade, _ in grades for mode in MODES}
            sdc["func_ports"] = os.path.join(args.out, f"{DESIGN}_func_{corner}_ports.sdc")
            with open(sdc["func_ports"], "w") as handle:
                handle.write(port_constraints(read_text(sdc[base_func])))
            for path in [model, spef, *sdc.values()]:
                if not os.path.isfile(path):
                    raise ReadbackError(f"{path} is missing")

            # NETLIST AND MODEL, EACH ALONE WITH COPIES OF THE VIEWS
            dumps = {}
            for name in ("netlist", "model"):
                workdir = tempfile.mkdtemp(prefix=f"{DESIGN}_readback_")
                try:
                    shutil.copy(os.path.join(os.getcwd(), SESSION_SCRIPT), workdir)
                    libraries = [cells[0], model] if name == "model" else cells
                    for path in libraries:
                        shutil.copy(path, workdir)
                    environment = dict(base_environment, READBACK_VIEW=name, READBACK_CORNER=corner,
                                       READBACK_LIBERTY=" ".join(os.path.basename(path) for path in libraries),
                                       READBACK_OUT=f"{name}.txt")
                    if name == "netlist":
                        for path in (view(f"{DESIGN}.v"), spef, *sdc.values()):
                            shutil.copy(path, workdir)
                        environment.update(READBACK_VERILOG=f"{DESIGN}.v", READBACK_TOP=DESIGN,
                                           READBACK_SPEF=os.path.basename(spef),
                                           READBACK_SDC=" ".join(f"{mode} {os.path.basename(path)}"
                                                                 for mode, path in sdc.items()))
                    else:
                        shutil.copy(wrapper, workdir)
                        shutil.copy(sdc["func_ports"], workdir)
                        environment.update(READBACK_VERILOG=os.path.basename(wrapper), READBACK_TOP=f"{DESIGN}_context",
                                           READBACK_SPEF="", READBACK_SDC=f"func_ports {os.path.basename(sdc['func_ports'])}")
                    log = os.path.join(args.out, f"{name}_{corner}.log")
                    run_session(args.timer, workdir, environment, log, hidden)
                    shutil.copy(os.path.join(workdir, f"{name}.txt"), os.path.join(args.out, f"{name}_{corner}.txt"))
                finally:
                    shutil.rmtree(workdir, ignore_errors=True)
                dumps[name] = read_dump(os.path.join(args.out, f"{name}_{corner}.txt"), name)

            # ROUTED DATABASE WITH THE COMMITTED CONSTRAINTS, AS SIGN-OFF READS THEM
            # One session for each grade, which sets the functional core period as that grade's sign-off does.
            dumps["design"] = ({}, {})
            for grade, period in grades:
                dump = os.path.join(args.out, f"design_{grade}_{corner}.txt")
                environment = dict(os.environ, NUM_THREADS=args.threads, CORE_PERIOD_NS=period, READBACK_VIEW="design",
                                   READBACK_CORNER=corner, READBACK_LIBERTY=" ".join(cells), READBACK_DB=args.db,
                                   READBACK_SPEF=spef, READBACK_OUT=dump,
                                   READBACK_SDC=" ".join(f"{grade}_{mode} "
                                                         f"{os.path.join(args.constraints, f'{CONSTRAINTS}_{mode}.sdc')}"
                                                         for mode in MODES))
                log = os.path.join(args.out, f"design_{grade}_{corner}.log")
                with open(log, "w") as handle:
                    try:
                        result = subprocess.run(shlex.split(args.timer) + [SESSION_SCRIPT], env=environment,
                                                stdout=handle, stderr=subprocess.STDOUT, timeout=1800)
                    except (OSError, subprocess.TimeoutExpired) as error:
                        raise ReadbackError(f"{os.path.basename(log)}: the session did not run ({error})")
                if result.returncode != 0:
                    raise ReadbackError(f"{os.path.basename(log)}: the session stopped with exit {result.returncode}")
                for whole, part in zip(dumps["design"], read_dump(dump, "design")):
                    whole.update(part)
        except ReadbackError as error:
            failures.append(f"{corner}: {error}")
            report.append(f"not compared: {error}")
            continue

        netlist_slacks, netlist_insertion = dumps["netlist"]
        model_slacks, model_insertion = dumps["model"]
        design_slacks, design_insertion = dumps["design"]

        # HAND-OFF SDC AGAINST THE COMMITTED ONE, GRADE BY GRADE
        corner_failures = []
        for grade, period in grades:
            for mode in MODES:
                reference = {key[1:]: value for key, value in design_slacks.items() if key[0] == f"{grade}_{mode}"}
                copy = {key[1:]: value for key, value in netlist_slacks.items() if key[0] == f"{grade}_{mode}"}
                worst, key = compare(reference, copy, args.sdc_tolerance, f"{corner} {grade} {mode} hand-off SDC",
                                     corner_failures, ("database with the committed SDC", "netlist with the hand-off SDC"))
                line = (f"{corner} {grade} {mode}: hand-off SDC on the netlist against the committed SDC"
                        f" (CORE_PERIOD_NS {period}) on the database, {len(copy)} port paths, at most {worst:.4f} ns apart")
                report.append(line + (f" ({' '.join(key)})" if key else ""))
                summary.append(line)

        # MODEL AGAINST NETLIST
        netlist_ports = by_clock(netlist_slacks, "func_ports")
        model_ports = by_clock(model_slacks, "func_ports")
        worst, key = compare(netlist_ports, model_ports, args.tolerance, f"{corner} model", corner_failures,
                             ("netlist", "model"))
        unmodelled = sorted({port for (mode, port, _, clock, _) in netlist_slacks if mode == "func_ports" and clock == "-"})
        line = (f"{corner} func: model against netlist and SPEF, {len(netlist_ports)} port paths,"
                f" at most {worst:.4f} ns apart")
        report.append(line + (f" ({' '.join(key)})" if key else ""))
        if unmodelled:
            report.append(f"  bounds that end at no register, so have no model arc, from {', '.join(unmodelled)}")
        summary.append(line)

        report += ["", "Budget slack is the netlist's with the hand-off SDC. The model is compared with the netlist on"
                   " budgets counted from the clock edge at the pin.",
                   f"{'ports':<15}{'check':<7}{'paths':>6}{'budget slack':>14}{'from pin, netlist':>19}{'model':>9}"
                   f"{'most apart':>12}"]
        budget = by_clock(netlist_slacks, base_func)
        for family in sorted({re.sub(r"\[\d+\]$", "", port) for port, _, _ in netlist_ports}):
            for side in ("max", "min"):
                keys = [key for key in netlist_ports if re.sub(r"\[\d+\]$", "", key[0]) == family and key[1] == side]
                if not keys:
                    continue
                worst_key = min(keys, key=lambda key: netlist_ports[key])
                budgets = [budget[key] for key in keys if key in budget]
                apart = max(abs(model_ports[key] - netlist_ports[key]) for key in keys if key in model_ports) \
                    if any(key in model_ports for key in keys) else float("nan")
                report.append(f"{family:<15}{'setup' if side == 'max' else 'hold':<7}{len(keys):>6}"
                              f"{min(budgets) if budgets else float('nan'):>14.4f}{netlist_ports[worst_key]:>19.4f}"
                              f"{model_ports.get(worst_key, float('nan')):>9.4f}{apart:>12.4f}")

        report += ["", f"{'lane':<5}{'check':<7}{'bits':>5}  {'worst bit':<17}{'netlist':>9}{'model':>9}{'most apart':>12}"]
        for lane, check, bits, port, netlist_slack, model_slack, apart in lane_rows(netlist_ports, model_ports):
            report.append(f"{lane:<5}{check:<7}{bits:>5}  {port:<17}{netlist_slack:>9.4f}{model_slack:>9.4f}{apart:>12.4f}")
            if apart > args.tolerance:
                corner_failures.append(f"{corner} lane {lane} {check}: model and netlist {apart:.4f} ns apart")

        report += ["", f"{'clock':<12}{'netlist early':>14}{'model early':>13}{'netlist late':>14}{'model late':>12}"]
        for clock in sorted(clock for mode, clock in netlist_insertion if mode == base_func):
            netlist_times = netlist_insertion[(base_func, clock)]
            model_times = model_insertion.get(("func_ports", clock))
            if model_times is None:
                corner_failures.append(f"{corner} insertion: the model gives no clock tree path for {clock}")
                continue
            report.append(f"{clock:<12}{netlist_times[0]:>14.4f}{model_times[0]:>13.4f}{netlist_times[1]:>14.4f}"
                          f"{model_times[1]:>12.4f}")
            for name, netlist_time, model_time in zip(("early", "late"), netlist_times, model_times):
                if abs(netlist_time - model_time) > args.tolerance:
                    corner_failures.append(f"{corner} insertion: {clock} {name} {model_time:.4f} in the model against"
                                           f" {netlist_time:.4f} ns in the netlist")
            if design_insertion.get((base_func, clock)) != netlist_times:
                corner_failures.append(f"{corner} insertion: {clock} differs between the netlist and the database")
        failures += corner_failures
        report += [""] + [f"FAIL {failure}" for failure in corner_failures]

    report += ["", f"Tolerance: model against netlist {args.tolerance:.3f} ns, hand-off SDC against committed SDC"
               f" {args.sdc_tolerance:.3f} ns."]
    with open(os.path.join(args.out, "timing.rpt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    for line in summary:
        print(f"  {line}")
    if failures:
        for failure in failures[:20]:
            print(f"  {failure}")
        if len(failures) > 20:
            print(f"  and {len(failures) - 20} more")
        print(f"FAIL readback: {len(failures)} differences over tolerance or views that could not be read"
              f" ({args.out}/timing.rpt)")
        return 1
    print(f"PASS readback: the model within {args.tolerance:.3f} ns and the hand-off SDC of"
          f" {' and '.join(grade for grade, _ in grades)} within {args.sdc_tolerance:.3f} ns of the netlist at"
          f" {', '.join(args.corners)} ({args.out}/timing.rpt)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
