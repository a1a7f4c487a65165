# deliberate test bug: the LEF of a copy of the views puts pin lane_b_data[3] one track east of its GDS shape (make handoff-faults)
import os
import re
import sys

from view_copy import linked_copy, read, replace

source, target = sys.argv[1:3]
linked_copy(source, target)
name = f"{os.environ['DESIGN_TOP']}.lef"
text = read(target, name)
pin = re.search(r"^  PIN lane_b_data\[3\]\n.*?^  END lane_b_data\[3\]\n", text, re.M | re.S)
rect = pin and re.search(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", pin.group(0))
if not rect:
    sys.exit("lane_b_data[3] has no RECT in the LEF")
left, bottom, right, top = (float(value) for value in rect.groups())
moved = pin.group(0).replace(rect.group(0), f"RECT  {left + 0.48:.2f} {bottom:g} {right + 0.48:.2f} {top:g} ;")
replace(target, name, text[:pin.start()] + moved + text[pin.end():])
