# deliberate test bug: a copy of the routed netlist in which the drivers of scan_out[3] and scan_out[4] trade ports
import pathlib
import sys

netlist = pathlib.Path(sys.argv[1]).read_text()
for bit in (3, 4):
    assert netlist.count(f"(scan_out[{bit}])") == 1, f"scan_out[{bit}] is not driven once"
crossed = (netlist.replace("(scan_out[3])", "(scan_out[crossed])").replace("(scan_out[4])", "(scan_out[3])")
           .replace("(scan_out[crossed])", "(scan_out[4])"))
pathlib.Path(sys.argv[2]).write_text(crossed)
