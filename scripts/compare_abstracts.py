#!/usr/bin/env python3
"""An ECO's abstract LEF must keep the release's outline, pin names, pin uses and pin shapes exactly."""

import argparse
import sys

import check_abstract
from check_abstract import AbstractError, read_lef


def compare(release, eco):
    problems = []
    if release["size"] != eco["size"]:
        problems.append(f"outline {eco['size']} nm differs from the release's {release['size']} nm")
    for name in sorted(set(release["pins"]) | set(eco["pins"])):
        if name not in eco["pins"]:
            problems.append(f"pin {name} of the release is missing")
        elif name not in release["pins"]:
            problems.append(f"pin {name} is not in the release")
        elif release["pins"][name]["use"] != eco["pins"][name]["use"]:
            problems.append(f"pin {name} is {eco['pins'][name]['use']}, {release['pins'][name]['use']} in the release")
        elif sorted(release["pins"][name]["boxes"]) != sorted(eco["pins"][name]["boxes"]):
            problems.append(f"pin {name}: shapes differ from the release's")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("release")
    parser.add_argument("eco")
    parser.add_argument("--design", required=True, help="top module, the macro of both abstracts")
    args = parser.parse_args()
    check_abstract.DESIGN = args.design
    try:
        release = read_lef(args.release)
        eco = read_lef(args.eco)
    except AbstractError as error:
        print(f"FAIL abstract against the release: {error}")
        return 1
    problems = compare(release, eco)
    for problem in problems:
        print(f"  {problem}")
    if problems:
        print(f"FAIL abstract against the release: {len(problems)} differences")
        return 1
    print(f"PASS abstract against the release: outline {eco['size'][0] / 1000:.2f} x {eco['size'][1] / 1000:.2f} um "
          f"and {len(eco['pins'])} pins equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
