import pathlib
import re
import shutil
import sys

FACTOR = 1.2

source, target = (pathlib.Path(arg) for arg in sys.argv[1:3])
target.mkdir(parents=True, exist_ok=True)
shutil.copy(source / "windows.tsv", target)
for window in ("whole", "binning"):
    shutil.copy(source / f"activity_{window}.tcl", target)

# Every net of the readout window toggles a fifth more often, at the same duty.
pattern = re.compile(r"^(set \{net_activity\(.*\)\} \{)(\S+)( \S+\})$")
raised = 0
lines = []
for line in (source / "activity_readout.tcl").read_text().splitlines(keepends=True):
    match = pattern.match(line)
    if match:
        line = f"{match.group(1)}{float(match.group(2)) * FACTOR:.6g}{match.group(3)}\n"
        raised += 1
    lines.append(line)
if not raised:
    sys.exit("no net activity in activity_readout.tcl")
(target / "activity_readout.tcl").write_text("".join(lines))
