# deliberate test bug: the slow lane skew report of a copy of the views halves the spread of lane b in func (make handoff-faults)
import re
import sys

from view_copy import linked_copy, read, replace

source, target = sys.argv[1:3]
linked_copy(source, target)
name = "lane_skew_slow.rpt"
text = read(target, name)
row = re.search(r"^b    func +(\d+\.\d+)", text, re.M)
if not row:
    sys.exit(f"{name} has no summary row of lane b in func")
halved = f"{float(row.group(1)) / 2:.3f}".rjust(len(row.group(1)))
replace(target, name, text[:row.start(1)] + halved + text[row.end(1):])
