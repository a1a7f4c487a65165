# deliberate test bug: a copy of the placed netlist in which chain 3 skips one flop, so it shifts one cycle short
import json
import pathlib
import re
import sys

netlist = pathlib.Path(sys.argv[1]).read_text()
chains = json.loads(pathlib.Path(sys.argv[2]).read_text())
flops = chains["3"]["flops"]


def scan_data_net(name):
    match = re.search(r"\\" + re.escape(name) + r" +\((?:[^;]*?)\.SCD\((?P<net>[^)]*?) ?\)", netlist)
    assert match, f"{name} not found"
    return match


# flop 100 takes its scan data from flop 98, so flop 99 falls out of the shift path
skipped_from = scan_data_net(flops[99])["net"]
target = scan_data_net(flops[100])
start, end = target.span("net")
pathlib.Path(sys.argv[3]).write_text(netlist[:start] + skipped_from + netlist[end:])
