#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if header is None:
        sys.exit(f"remove_ports: module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"remove_ports: {top} has no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    body_start = header.end()
    body_end = text.find("endmodule", body_start)
    body = text[body_start:body_end]

    # The driver cells keep their connections, so each port's declaration turns into a wire of the same width.
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;",
                                 re.M)
        body, count = declaration.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body, count=1)
        if count != 1:
            sys.exit(f"remove_ports: no output declaration of {port} in {top}")

    module = f"module {top} ({kept});"
    return text[:header.start()] + module + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description="copy a flat netlist with the named output ports made internal wires")
    parser.add_argument("netlist", type=pathlib.Path)
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, dest="ports")
    arguments = parser.parse_args()

    text = arguments.netlist.read_text()
    arguments.output.write_text(remove_ports(text, arguments.top, arguments.ports))


if __name__ == "__main__":
    main()
