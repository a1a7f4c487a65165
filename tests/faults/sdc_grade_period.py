# deliberate test bug: a grade's slow functional SDC in a copy of the views has another grade's core period (make handoff-faults)
import sys

from view_copy import linked_copy, read, replace

source, target, grade, wrong = sys.argv[1:5]
name, period = grade.split(":")
linked_copy(source, target)
name = f"{name}_func_slow.sdc"
text = read(target, name)
line = f"create_clock -name core_clk -period {float(period):.4f} [get_ports {{core_clk}}]\n"
if text.count(line) != 1:
    sys.exit(f"{name} has no single line '{line.strip()}'")
replace(target, name, text.replace(line, line.replace(f"{float(period):.4f}", f"{float(wrong):.4f}")))
