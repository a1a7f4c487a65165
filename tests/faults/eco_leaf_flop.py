# deliberate test bug: a copy of the release's netlist with one new register beside table_write_en, a synthetic fix for the planner's scan enable leaf cases (make eco-leaf-faults)
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()
register = re.search(r"^  (sg13g2_\w+) \\u_readout\.table_write_en\$_DFF_PP0_  \(\n.*?\);\n", text, re.M | re.S)
if not register:
    sys.exit("no table_write_en register in " + source)
copy = register[0].replace("table_write_en$_DFF_PP0_", "eco_leaf_probe$_DFF_PP0_")
copy, count = re.subn(r"\.Q\(\\u_readout\.table_write_en \)", r".Q(\\u_readout.eco_leaf_probe )", copy)
if count != 1:
    sys.exit("the Q of table_write_en is not on its own net in " + source)
wires = text.index("\n  wire ") + 1
text = text[:wires] + "  wire \\u_readout.eco_leaf_probe ;\n" + text[wires:register.end()] + copy + text[register.end():]
open(target, "w").write(text)
