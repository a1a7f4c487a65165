# deliberate test bug: the 133 MHz grade's slow functional SDC of a copy of the views has the 120 MHz core period (make handoff-faults)
import sys

from view_copy import linked_copy, read, replace

source, target = sys.argv[1:3]
linked_copy(source, target)
name = "vaduz_hist_133_func_slow.sdc"
text = read(target, name)
line = "create_clock -name core_clk -period 7.5000 [get_ports {core_clk}]\n"
if text.count(line) != 1:
    sys.exit(f"{name} has no single line '{line.strip()}'")
replace(target, name, text.replace(line, line.replace("7.5000", "8.3330")))
