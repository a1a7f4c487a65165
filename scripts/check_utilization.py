#!/usr/bin/env python3
"""Hold the placed design to the specification's utilization and outline."""

import argparse
import sys

import layout_reader

TARGET_UTILIZATION = 52.0
# The core is sized from the synthesized cells at 52%. Repair, the clock tree and hold buffers add to that
# area later, and 2 points (about 69,000 um2 here, a tenth of the cell area) is as far as that may carry
# the figure before the outline has to be derived again from the grown netlist.
UTILIZATION_TOLERANCE = 2.0
TARGET_ASPECT = 1.6
# The die is rounded to whole rows (3.78 um) and sites (0.48 um), which moves the ratio by at most 0.002.
ASPECT_TOLERANCE = 0.005


def measure(layout):
    cells, macros = layout.area()
    core_x0, core_y0, core_x1, core_y1 = layout.core
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    die_x0, die_y0, die_x1, die_y1 = layout.die
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0
    return {
        "cells": cells,
        "macros": macros,
        "core_width": core_x1 - core_x0,
        "core_height": core_y1 - core_y0,
        "die_width": die_width,
        "die_height": die_height,
        "utilization": 100.0 * (cells + macros) / core_area,
        "aspect": die_width / die_height,
    }


def judge(figures, problems):
    if abs(figures["utilization"] - TARGET_UTILIZATION) > UTILIZATION_TOLERANCE:
        problems.append(f"utilization {figures['utilization']:.2f}% is outside {TARGET_UTILIZATION:.0f} "
                        f"+/- {UTILIZATION_TOLERANCE:.0f}%")
    if abs(figures["aspect"] - TARGET_ASPECT) > ASPECT_TOLERANCE:
        problems.append(f"die aspect {figures['aspect']:.4f}:1 is outside {TARGET_ASPECT} +/- {ASPECT_TOLERANCE}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    args = parser.parse_args()

    problems = []
    try:
        library = layout_reader.Library(layout_reader.DEFAULT_LEFS)
        figures = measure(layout_reader.Layout(args.def_path, library))
    except (layout_reader.LayoutError, OSError, ValueError, IndexError) as error:
        print(f"  {error}")
        print("FAIL utilization: the placed design could not be read")
        return 1

    judge(figures, problems)
    print(f"  cells {figures['cells']:.0f} um2, macros {figures['macros']:.0f} um2, core "
          f"{figures['core_width']:.2f} x {figures['core_height']:.2f} um, die {figures['die_width']:.2f} x "
          f"{figures['die_height']:.2f} um")
    for problem in problems:
        print(f"  {problem}")
    verdict = "FAIL" if problems else "PASS"
    print(f"{verdict} utilization: {figures['utilization']:.2f}% (target {TARGET_UTILIZATION:.0f} +/- "
          f"{UTILIZATION_TOLERANCE:.0f}), die aspect {figures['aspect']:.4f}:1 (target {TARGET_ASPECT} +/- "
          f"{ASPECT_TOLERANCE})")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
