# deliberate test bug: the slow functional SDC of a copy of the views still sources the sign-off helper (make handoff-faults)
import os
import sys

from view_copy import linked_copy, read, replace

source, target = sys.argv[1:3]
linked_copy(source, target)
# The first grade, which bears the design's name
name = f"{os.environ['DESIGN_TOP']}_func_slow.sdc"
text = read(target, name)
text += "source /opt/signoff/sdc.tcl\n"
text += "set_output_delay {*}[at_mean_arrival core_clk] -max 3.7 -add_delay [get_ports {m_axis_tvalid}]\n"
replace(target, name, text)
