# deliberate test bug: the slow model of a copy of the views asks 50 ps more setup of lane_a_data[11] (make handoff-faults)
import glob
import os
import re
import sys

from view_copy import linked_copy, read, replace

source, target = sys.argv[1:3]
linked_copy(source, target)
models = glob.glob(os.path.join(target, f"{os.environ['DESIGN_TOP']}_slow_*.lib"))
if len(models) != 1:
    sys.exit(f"expected one slow model in {source}, found {len(models)}")
name = os.path.basename(models[0])
text = read(target, name)
pin = re.search(r'pin\("lane_a_data\[11\]"\) \{.*?\n    \}\n', text, re.S)
setup = pin and re.search(r'      timing\(\) \{\n        related_pin : "lane_a_clk";\n        timing_type : setup_rising;.*?\n      \}\n',
                          pin.group(0), re.S)
if not setup:
    sys.exit("lane_a_data[11] has no setup arc in the slow model")
later = re.sub(r"-?\d+\.\d+", lambda value: f"{float(value.group(0)) + 0.05:.5f}", setup.group(0))
changed = pin.group(0).replace(setup.group(0), later, 1)
replace(target, name, text[:pin.start()] + changed + text[pin.end():])
