#!/usr/bin/env python3
"""Run release 2.1's RTL and the current RTL in lockstep under the top-level testbench and compare them."""

import argparse
import concurrent.futures
import pathlib
import re
import shlex
import shutil
import subprocess
import sys
import time

PREFIX = "r21_"
TOP = "vaduz_hist"
CURRENT_TOP = "vaduz_hist_dut"
OLD = "u_release21"
NEW = "u_release30"

# clock and reset port of each domain
DOMAINS = {
    "core": ("core_clk", "core_rst_n"),
    "lane_a": ("lane_a_clk", "lane_a_rst_n"),
    "lane_b": ("lane_b_clk", "lane_b_rst_n"),
    "ring": ("ring_clk", "ring_rst_n"),
}
PORT_DOMAINS = {
    "m_axis_tdata": "core",
    "m_axis_tvalid": "core",
    "m_axis_tlast": "core",
    "m_axis_tuser": "core",
    "readout_busy": "core",
    "scan_out": "core",
    "ring_out": "ring",
}

# SRAM macros and the pins compared while each port's MEN is high
SRAM_MACROS = "g_bank[*].u_bank.u_sram.u_macro"
SRAM_DOMAIN = "core"
SRAM_PINS = ("ADDR", "DIN", "WEN", "REN", "BM")

MISMATCH_LIMIT = 20
MARK = ".lockstep"
PROBE_TIMEOUT_S = 300


class Failure(Exception):
    pass


def simulator_command(template, files, top, extra):
    command = []
    for word in shlex.split(template):
        if word == "{args}":
            command += extra
        else:
            command.append(word.replace("{files}", str(files)).replace("{top}", top))
    return command


# RELEASE 2.1 SOURCES
def git(*words, binary=False):
    result = subprocess.run(["git", *words], capture_output=True, text=not binary)
    if result.returncode != 0:
        message = result.stderr if not binary else result.stderr.decode(errors="replace")
        raise Failure(f"git {' '.join(words)} failed: {message.strip()}")
    return result.stdout


def release_sources(commit, patch_path, folder, function_patches=()):
    if git("rev-parse", "--is-shallow-repository").strip() == "true":
        raise Failure(f"this checkout is shallow, so release commit {commit} cannot be read: "
                      "fetch the whole history (git fetch --unshallow) and run again")
    check = subprocess.run(["git", "cat-file", "-e", f"{commit}^{{commit}}"], capture_output=True)
    if check.returncode != 0:
        raise Failure(f"commit {commit} is not in this checkout's history")

    archive = git("archive", "--format=tar", commit, "rtl", binary=True)
    folder.mkdir(parents=True)
    subprocess.run(["tar", "-x", "-C", str(folder)], input=archive, check=True)
    patch = git("show", f"{commit}:{patch_path}", binary=True)
    result = subprocess.run(["patch", "-s", "-p1", "-d", str(folder)], input=patch, capture_output=True)
    if result.returncode != 0:
        raise Failure(f"{patch_path} of {commit} does not apply: {result.stdout.decode()}{result.stderr.decode()}")
    # later changes of the function, carried over to the release's RTL so that both sides do the same
    for function_patch in function_patches:
        result = subprocess.run(["patch", "-s", "-p1", "-d", str(folder), "-i", str(function_patch.resolve())],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise Failure(f"{function_patch} does not apply to release {commit}'s RTL: {result.stdout}{result.stderr}")
    order = [line.strip() for line in git("show", f"{commit}:tb/files.f").splitlines()]
    return folder / "rtl", [pathlib.PurePosixPath(line).name for line in order if line.startswith("rtl/")]


# RENAMING
MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)


def copy_renamed(sources, names, target, rename):
    target.mkdir(parents=True)
    texts = {name: (sources / name).read_text() for name in names}
    modules = {module for text in texts.values() for module in MODULE.findall(text)}
    if TOP not in modules:
        raise Failure(f"no module {TOP} in {sources}")
    written = []
    for name, text in texts.items():
        text = rename(text, modules)
        (target / name).write_text(text)
        written.append(target / name)
    return written


def rename_all(text, modules):
    pattern = re.compile(r"\b(" + "|".join(sorted(modules, key=len, reverse=True)) + r")\b")
    return pattern.sub(lambda match: PREFIX + match[1], text)


def rename_top(text, modules):
    return re.sub(rf"^(\s*module\s+){TOP}\b", rf"\g<1>{CURRENT_TOP}", text, flags=re.MULTILINE)


# PORTS
PORT = re.compile(r"^(input|output|inout)\s+(?:logic|wire)?\s*(\[[^\]]+\])?\s*(\w+)$")
PARAMETER = re.compile(r"^parameter\s+(?:int\s+)?(\w+)\s*=\s*(.+)$")


def strip_comment(line):
    return line.split("//", 1)[0].strip().rstrip(",").strip()


def read_header(path):
    text = path.read_text()
    match = re.search(rf"^module\s+{TOP}\s*(#\s*\((?P<parameters>.*?)\)\s*)?\((?P<ports>.*?)\);",
                      text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Failure(f"{path}: no header of module {TOP}")
    parameters = []
    for line in (match["parameters"] or "").splitlines():
        line = strip_comment(line)
        if not line:
            continue
        found = PARAMETER.match(line)
        if not found:
            raise Failure(f"{path}: parameter line not understood: {line}")
        parameters.append(found[1])
    ports = []
    for line in match["ports"].splitlines():
        line = strip_comment(line)
        if not line:
            continue
        found = PORT.match(re.sub(r"\s+", " ", line))
        if not found:
            raise Failure(f"{path}: port line not understood: {line}")
        ports.append((found[1], re.sub(r"\s+", "", found[2] or ""), found[3]))
    return text[match.start():match.end()], parameters, ports


# HIERARCHY
# The scopes and variables of both designs are read from a dump of their hierarchy at time 0. Unpacked
# arrays are not dumped, so a listed name that is not a variable is taken as one and sized by a second
# probe, whose elaboration fails if the name is not there at all.
def read_scopes(path):
    variables = {OLD: {}, NEW: {}}
    scopes = {OLD: set(), NEW: set()}
    stack = []
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                stack.append(words[2])
                if len(stack) > 2 and stack[1] in scopes:
                    scopes[stack[1]].add(".".join(stack[2:]))
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var":
                if len(stack) > 1 and stack[1] in variables:
                    variables[stack[1]][".".join(stack[2:] + [words[4]])] = (words[1], int(words[2]))
            elif words[0] == "$enddefinitions":
                break
    if not variables[OLD] or not variables[NEW]:
        raise Failure(f"{path}: the hierarchy dump holds no variable of one of the designs")
    return variables, scopes


def probe(template, out, name, files, body):
    folder = out / "scopes"
    source = folder / f"{name}.sv"
    source.write_text(f"module lockstep_{name};\n"
                      f"  {PREFIX}{TOP} {OLD} ();\n"
                      f"  {CURRENT_TOP} {NEW} ();\n\n"
                      f"  initial begin\n{body}"
                      f"    $finish;\n"
                      f"  end\n\n"
                      f"endmodule\n")
    listing = folder / f"{name}.f"
    listing.write_text("".join(f"{path}\n" for path in files + [source]))
    command = simulator_command(template, listing, f"lockstep_{name}", [])
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=PROBE_TIMEOUT_S)
    except subprocess.TimeoutExpired:
        raise Failure(f"the simulator timed out on {source}")
    (folder / f"{name}.log").write_text(result.stdout + result.stderr)
    return result


def pattern_regex(pattern):
    return re.compile(re.escape(pattern).replace(r"\[\*\]", r"\[\d+\]"))


def index_key(name):
    return [int(word) if word.isdigit() else word for word in re.split(r"(\d+)", name)]


def read_registers(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2 or words[0] not in DOMAINS:
            raise Failure(f"{path} line {number}: expected a clock ({', '.join(DOMAINS)}) and a register, "
                          f"got: {line.strip()}")
        entries.append((number, words[0], words[1]))
    if not entries:
        raise Failure(f"{path}: no register listed")
    return entries


def expand_registers(entries, variables, scopes, template, out, files, list_path):
    registers = []
    for number, domain, pattern in entries:
        where = f"{list_path} line {number} ({pattern})"
        regex = pattern_regex(pattern)
        found = {}
        for design in (OLD, NEW):
            found[design] = {name: variables[design][name] for name in variables[design]
                             if regex.fullmatch(name) or re.fullmatch(regex.pattern + r"(\[\d+\])+", name)}

        # unpacked arrays
        if not found[OLD] and not found[NEW] and "." in pattern:
            parent, leaf = pattern.rsplit(".", 1)
            parents = sorted(scope for scope in scopes[NEW] if pattern_regex(parent).fullmatch(scope))
            if not parents:
                raise Failure(f"{where}: names no register, and no scope matches {parent}")
            body = ""
            for scope in parents:
                for design in (OLD, NEW):
                    array = f"{design}.{scope}.{leaf}"
                    body += (f'    $display("ARRAY {design} {scope}.{leaf} %0d %0d %0d", $low({array}), '
                             f'$high({array}), $bits({array}[$low({array})]));\n')
            result = probe(template, out, f"array{number}", files, body)
            sizes = re.findall(r"^ARRAY (\S+) (\S+) (\d+) (\d+) (\d+)$", result.stdout, re.MULTILINE)
            if result.returncode != 0 or len(sizes) != 2 * len(parents):
                lines = [line for line in (result.stdout + result.stderr).splitlines() if "rror" in line]
                raise Failure(f"{where}: names no register in one of the designs "
                              f"({lines[0].strip() if lines else 'see ' + str(out / 'scopes')})")
            for design, name, low, high, width in sizes:
                for index in range(int(low), int(high) + 1):
                    found[design][f"{name}[{index}]"] = ("reg", int(width))

        if not found[OLD]:
            raise Failure(f"{where}: names no register in release 2.1's RTL")
        if not found[NEW]:
            raise Failure(f"{where}: names no register in the current RTL")
        only = sorted(set(found[OLD]) ^ set(found[NEW]), key=index_key)
        if only:
            raise Failure(f"{where}: the designs differ in {only[0]}" + (f" and {len(only) - 1} more" if len(only) > 1 else ""))
        for name in sorted(found[NEW], key=index_key):
            if found[OLD][name] != found[NEW][name]:
                raise Failure(f"{where}: {name} is {found[OLD][name]} in release 2.1 and {found[NEW][name]} now")
            if found[NEW][name][0] != "reg":
                raise Failure(f"{where}: {name} is a {found[NEW][name][0]}, not a register")
            registers.append((domain, name))
    return registers


# WRAPPER
def sampled(design, name):
    return f"$sampled({design}.{name})"


def compare(domain, name, old, new, indent="      "):
    return (f"{indent}if ({old} !== {new}) mismatch(\"{domain}\", {domain}_cycle, \"{name}\", "
            f"$sformatf(\"%h\", {old}), $sformatf(\"%h\", {new}));\n")


def wrapper(header, parameters, ports, macros, registers):
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    for width, name in outputs:
        if name not in PORT_DOMAINS:
            raise Failure(f"output port {name} has no clock domain in the lockstep's port table")
    text = header.replace(f"module {TOP}", f"// Lockstep of release 2.1 and the current RTL behind the block's ports.\nmodule {TOP}", 1)
    text += "\n\n  // RELEASE 2.1\n"
    for width, name in outputs:
        text += f"  logic {width + ' ' if width else ''}release21_{name};\n"
    overrides = ", ".join(f".{parameter}({parameter})" for parameter in parameters)
    for module, instance, prefix in ((PREFIX + TOP, OLD, "release21_"), (CURRENT_TOP, NEW, "")):
        if instance == NEW:
            text += "\n  // CURRENT RTL"
        text += f"\n  {module}{' #(' + overrides + ')' if overrides else ''} {instance} (\n"
        connections = [f"    .{name} ({prefix if direction == 'output' else ''}{name})" for direction, width, name in ports]
        text += ",\n".join(connections) + "\n  );\n"

    text += ("\n  // MISMATCHES\n"
             "  int unsigned mismatches = 0;\n"
             "  longint unsigned sram_accesses = 0;\n"
             "  longint unsigned register_compares = 0;\n\n"
             "  task automatic mismatch(input string domain, input int unsigned cycle, input string name,\n"
             "                          input string release21_value, input string release30_value);\n"
             "    mismatches++;\n"
             "    $display(\"LOCKSTEP MISMATCH %s cycle %0d (%0.3f ns): %s is %s in release 2.1 and %s now\",\n"
             "             domain, cycle, $realtime, name, release21_value, release30_value);\n"
             "    $error(\"lockstep mismatch\");\n"
             f"    if (mismatches == {MISMATCH_LIMIT}) begin\n"
             f"      $display(\"LOCKSTEP STOP after {MISMATCH_LIMIT} mismatches\");\n"
             "      $finish;\n"
             "    end\n"
             "  endtask\n")

    # Each domain compares the values sampled before its clock edge, from the first edge at which its reset
    # input is seen low. Before that, both designs may hold different unknowns.
    for domain, (clock, reset) in DOMAINS.items():
        text += (f"\n  // {domain.upper().replace('_', ' ')} DOMAIN\n"
                 f"  int unsigned {domain}_cycle = 0;\n"
                 f"  bit          {domain}_armed = 1'b0;\n\n"
                 f"  always @(posedge {clock}) begin\n"
                 f"    {domain}_cycle++;\n"
                 f"    if ($sampled({reset}) === 1'b0) {domain}_armed = 1'b1;\n"
                 f"    if ({domain}_armed) begin\n")
        for width, name in outputs:
            if PORT_DOMAINS[name] == domain:
                text += compare(domain, name, f"$sampled(release21_{name})", f"$sampled({name})")
        if domain == SRAM_DOMAIN:
            for macro in macros:
                for port in "AB":
                    men = f"{macro}.{port}_MEN"
                    text += compare(domain, men, sampled(OLD, men), sampled(NEW, men))
                    text += f"      if ({sampled(OLD, men)} === 1'b1) begin\n        sram_accesses++;\n"
                    for pin in SRAM_PINS:
                        signal = f"{macro}.{port}_{pin}"
                        text += compare(domain, signal, sampled(OLD, signal), sampled(NEW, signal), "        ")
                    text += "      end\n"
        chosen = [name for register_domain, name in registers if register_domain == domain]
        if chosen:
            text += f"      register_compares += {len(chosen)};\n"
        for name in chosen:
            text += compare(domain, name, sampled(OLD, name), sampled(NEW, name))
        text += "    end\n  end\n"

    text += ("\n  final begin\n"
             "    $display(\"LOCKSTEP SUMMARY cycles core %0d lane_a %0d lane_b %0d ring %0d, "
             f"{len(outputs)} ports, {len(macros)} SRAMs with %0d port accesses, {len(registers)} registers "
             "with %0d compares, %0d mismatches\",\n"
             "             core_cycle, lane_a_cycle, lane_b_cycle, ring_cycle, sram_accesses, register_compares, mismatches);\n"
             "  end\n\nendmodule\n")
    return text


def generate(args):
    # The output folder is emptied first, so only one that this script wrote is taken.
    out = args.out
    if args.rtl.resolve().is_relative_to(out.resolve()):
        raise Failure(f"{out} holds the RTL {args.rtl}, so it cannot be the output folder")
    if out.exists() and any(out.iterdir()) and not (out / MARK).exists():
        raise Failure(f"{out} is not empty and was not written by the lockstep, so it is left as it is")
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    (out / MARK).touch()
    (out / "scopes").mkdir()

    # SOURCES
    release_rtl, release_order = release_sources(args.release, args.release_patch, out / "release21_checkout",
                                                 args.function_patch)
    bench_files = [line.strip() for line in args.bench_files.read_text().splitlines() if line.strip()]
    current_order = [pathlib.PurePosixPath(line).name for line in bench_files if line.startswith("rtl/")]
    others = [line for line in bench_files if not line.startswith("rtl/")]
    for name in current_order:
        if not (args.rtl / name).is_file():
            raise Failure(f"{args.bench_files} names rtl/{name}, which {args.rtl} lacks")
    release_names = release_order + sorted(path.name for path in release_rtl.glob("*.sv") if path.name not in release_order)
    old_files = copy_renamed(release_rtl, release_names, out / "src" / "release21", rename_all)
    new_files = copy_renamed(args.rtl, current_order, out / "src" / "release30", rename_top)

    # PORTS
    header, parameters, ports = read_header(args.rtl / f"{TOP}.sv")
    _, _, release_ports = read_header(release_rtl / f"{TOP}.sv")
    if ports != release_ports:
        differing = sorted(set(ports) ^ set(release_ports))
        raise Failure(f"the ports differ from release 2.1's: {differing}")

    # HIERARCHY
    models = [line for line in others if not line.startswith("tb/") or line.startswith("tb/cells/")]
    design_files = [str(path) for path in old_files + new_files] + models
    dump = out / "scopes" / "hierarchy.vcd"
    result = probe(args.simulate, out, "hierarchy", design_files,
                   f'    $dumpfile("{dump}");\n    $dumpvars(0, {OLD});\n    $dumpvars(0, {NEW});\n    #0;\n')
    if result.returncode != 0 or not dump.is_file():
        raise Failure(f"the designs do not elaborate together, see {out / 'scopes' / 'hierarchy.log'}")
    variables, scopes = read_scopes(dump)

    macro_regex = pattern_regex(SRAM_MACROS)
    macros = {design: sorted((scope for scope in scopes[design] if macro_regex.fullmatch(scope)), key=index_key)
              for design in (OLD, NEW)}
    if not macros[NEW] or macros[OLD] != macros[NEW]:
        raise Failure(f"SRAM macros {SRAM_MACROS}: {len(macros[OLD])} in release 2.1, {len(macros[NEW])} now")

    registers = expand_registers(read_registers(args.registers), variables, scopes, args.simulate, out,
                                 design_files, args.registers)

    # WRAPPER AND FILE LIST
    (out / "src" / f"{TOP}.sv").write_text(wrapper(header, parameters, ports, macros[NEW], registers))
    listing = [str(path) for path in old_files + new_files] + [str(out / "src" / f"{TOP}.sv")] + others
    (out / "files.f").write_text("".join(f"{line}\n" for line in listing))
    (out / "registers.txt").write_text("".join(f"{domain} {name}\n" for domain, name in registers))
    print(f"lockstep sources: release {args.release} and {args.rtl}, {len(ports)} ports, {len(macros[NEW])} SRAMs, "
          f"{len(registers)} registers from {len(read_registers(args.registers))} list entries")


# RUNS
SUMMARY = re.compile(r"^LOCKSTEP SUMMARY cycles core (\d+) .*, (\d+) SRAMs with (\d+) port accesses, "
                     r"(\d+) registers with (\d+) compares, (\d+) mismatches$")


def run_one(template, files, log_dir, run, timeout):
    log = log_dir / f"{run}.log"
    command = simulator_command(template, files, "vaduz_hist_tb", [f"+test={run}"])
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        log.write_text("")
        return run, f"timed out after {timeout} s", None
    log.write_text(result.stdout + result.stderr)
    seconds = time.monotonic() - start
    lines = result.stdout.splitlines()
    mismatches = [line for line in lines if line.startswith("LOCKSTEP MISMATCH")]
    summaries = [SUMMARY.match(line) for line in lines if line.startswith("LOCKSTEP SUMMARY")]
    bench_lines = [line for line in lines if not line.startswith("LOCKSTEP")]
    if mismatches:
        return run, f"{mismatches[0]} ({len(mismatches)} mismatch lines, see {log})", None
    if not summaries or not summaries[-1]:
        return run, f"no lockstep summary, see {log}", None
    if not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        return run, f"the bench did not close with BENCH PASS, see {log}", None
    if result.returncode != 0:
        return run, f"the simulator exited {result.returncode}, see {log}", None
    summary = summaries[-1]
    if int(summary[6]) != 0 or int(summary[1]) == 0:
        return run, f"summary not clean: {summary.string}", None
    return run, None, (f"{summary[1]} core cycles, {summary[3]} SRAM port accesses, "
                       f"{summary[5]} register compares, {seconds:.0f} s")


def run(args):
    args.log_dir.mkdir(parents=True, exist_ok=True)
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, args.simulate, args.files, args.log_dir, name, args.timeout) for name in args.runs]
        for future in futures:
            name, problem, figures = future.result()
            if problem:
                failed += 1
                print(f"FAIL lockstep {name}: {problem}")
            else:
                print(f"PASS lockstep {name}: {figures}")
    print(f"lockstep: {len(args.runs) - failed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("generate")
    sources.add_argument("--release", required=True)
    sources.add_argument("--release-patch", required=True)
    sources.add_argument("--function-patch", action="append", default=[], type=pathlib.Path,
                         help="a later change of the function, applied to the release's RTL after its own patch")
    sources.add_argument("--rtl", required=True, type=pathlib.Path)
    sources.add_argument("--bench-files", required=True, type=pathlib.Path)
    sources.add_argument("--registers", required=True, type=pathlib.Path)
    sources.add_argument("--simulate", required=True, help="simulator command with {files}, {top} and {args}")
    sources.add_argument("--out", required=True, type=pathlib.Path)
    runs = commands.add_parser("run")
    runs.add_argument("--files", required=True, type=pathlib.Path)
    runs.add_argument("--simulate", required=True)
    runs.add_argument("--jobs", type=int, default=8)
    runs.add_argument("--timeout", type=int, default=900)
    runs.add_argument("--log-dir", required=True, type=pathlib.Path)
    runs.add_argument("runs", nargs="+")
    args = parser.parse_args()

    try:
        if args.command == "generate":
            generate(args)
            return 0
        return run(args)
    except (Failure, OSError, subprocess.CalledProcessError) as error:
        print(f"FAIL lockstep: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
