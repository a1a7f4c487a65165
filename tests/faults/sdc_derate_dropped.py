# deliberate test bug: the slow functional SDC of a copy of the views loses its late derate (make handoff-faults)
import sys

from view_copy import linked_copy, read, replace

source, target = sys.argv[1:3]
linked_copy(source, target)
name = "vaduz_hist_func_slow.sdc"
text = read(target, name)
line = "set_timing_derate -late 1.0500\n"
if text.count(line) != 1:
    sys.exit(f"{name} has no single line '{line.strip()}'")
replace(target, name, text.replace(line, ""))
