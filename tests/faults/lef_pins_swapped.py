# deliberate test bug: the LEF of a copy of the views swaps the shapes of pins lane_b_data[3] and lane_b_data[4] (make handoff-faults)
import os
import re
import sys

from view_copy import linked_copy, read, replace

source, target = sys.argv[1:3]
linked_copy(source, target)
name = f"{os.environ['DESIGN_TOP']}.lef"
text = read(target, name)
rects = []
for pin in ("lane_b_data[3]", "lane_b_data[4]"):
    block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
    found = block and re.findall(r"RECT\s+[^;]*;", block.group(0))
    if not found or len(found) != 1:
        sys.exit(f"{pin} has no single RECT in the LEF")
    rects.append((block, found[0]))
(first, first_rect), (second, second_rect) = rects
swapped = {first.group(0): first.group(0).replace(first_rect, second_rect),
           second.group(0): second.group(0).replace(second_rect, first_rect)}
for block in sorted((first, second), key=lambda block: block.start(), reverse=True):
    text = text[:block.start()] + swapped[block.group(0)] + text[block.end():]
replace(target, name, text)
