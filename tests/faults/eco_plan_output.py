# deliberate test bug: a copy of the patched netlist drives readout_busy through a buffer in place of its inverter (make eco-faults)
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
gate = re.search(r"^  sg13g2_inv_1 (\S+) \(\n    \.Y\(readout_busy\),", text, re.M)
if not gate:
    sys.exit("no inverter drives readout_busy in " + source)
changed = gate.group(0).replace("sg13g2_inv_1", "sg13g2_buf_1").replace(".Y(readout_busy)", ".X(readout_busy)")
open(target, "w").write(text[:gate.start()] + changed + text[gate.end():])
