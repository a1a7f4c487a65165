# deliberate test bug: a copy of the slow clock report in which ring_clk reaches its registers 5 ns later
import pathlib
import re
import sys

lines = pathlib.Path(sys.argv[1]).read_text().splitlines()
row = re.compile(r"^(?P<head>ring_clk\s+\S+\s+\d+)(?P<times>(\s+\d+\.\d+){3})(?P<tail>\s.*)$")
late = 0
for number, line in enumerate(lines):
    match = row.match(line)
    if match:
        times = re.sub(r"\d+\.\d+", lambda time: f"{float(time.group(0)) + 5.0:.3f}", match["times"])
        lines[number] = match["head"] + times + match["tail"]
        late += 1
assert late, "the report has no ring_clk row"
pathlib.Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
