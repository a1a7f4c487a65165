# deliberate test bug: a copy of the views whose slow model loses the hold arc of lane_b_data[7] (make handoff-faults)
import os
import re
import shutil
import sys
from pathlib import Path

source = Path(sys.argv[1])
target = Path(sys.argv[2])
shutil.rmtree(target, ignore_errors=True)
shutil.copytree(source, target)

models = sorted(target.glob(f"{os.environ['DESIGN_TOP']}_slow_*.lib"))
if len(models) != 1:
    sys.exit(f"expected one slow model in {source}, found {len(models)}")
text = models[0].read_text()
pin = re.search(r'pin\("lane_b_data\[7\]"\) \{.*?\n    \}\n', text, re.S)
if not pin:
    sys.exit("lane_b_data[7] has no pin group in the slow model")
hold = re.search(r'      timing\(\) \{\n        related_pin : "lane_b_clk";\n        timing_type : hold_rising;.*?\n      \}\n',
                 pin.group(0), re.S)
if not hold:
    sys.exit("lane_b_data[7] has no hold arc to remove")
changed = pin.group(0).replace(hold.group(0), "", 1)
models[0].write_text(text[:pin.start()] + changed + text[pin.end():])
print(f"removed the hold arc of lane_b_data[7] from {models[0]}")
