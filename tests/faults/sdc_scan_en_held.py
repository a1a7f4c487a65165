# deliberate test bug: the slow capture SDC of a copy of the views holds scan_en by case analysis (make handoff-faults)
import os
import re
import sys

from view_copy import linked_copy, read, replace

source, target = sys.argv[1:3]
linked_copy(source, target)
name = f"{os.environ['DESIGN_TOP']}_capture_slow.sdc"
text = read(target, name)
held = re.search(r"^set_case_analysis 1 \[get_ports \{?test_mode\}?\]\n", text, re.M)
if not held:
    sys.exit(f"{name} does not hold test_mode by case analysis")
replace(target, name, text[:held.end()] + "set_case_analysis 0 [get_ports {scan_en}]\n" + text[held.end():])
