# deliberate test bug: a copy of the scan description in which chain_3 and chain_4 name each other's scan_out bit
import pathlib
import re
import sys

text = pathlib.Path(sys.argv[1]).read_text()
bits = {}
for chain in (3, 4):
    match = re.search(rf'ScanChain "chain_{chain}" \{{.*?ScanOut "(?P<bit>[^"]*)";', text, re.S)
    assert match, f"chain_{chain} has no ScanOut"
    bits[chain] = match


# the later chain first, so that the earlier match keeps its offsets
for chain, other in ((4, 3), (3, 4)):
    match = bits[chain]
    text = text[:match.start("bit")] + bits[other]["bit"] + text[match.end("bit"):]
pathlib.Path(sys.argv[2]).write_text(text)
