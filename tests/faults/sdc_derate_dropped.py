# deliberate test bug: the slow functional SDC of a copy of the views loses its late derate (make handoff-faults)
import os
import sys

from view_copy import linked_copy, read, replace

source, target = sys.argv[1:3]
linked_copy(source, target)
# The first grade, which bears the design's name
name = f"{os.environ['DESIGN_TOP']}_func_slow.sdc"
text = read(target, name)
line = "set_timing_derate -late 1.0500\n"
if text.count(line) != 1:
    sys.exit(f"{name} has no single line '{line.strip()}'")
replace(target, name, text.replace(line, ""))
