# deliberate test bug: a copy of the scan description in which cells 100 and 101 of chain_2 trade places
import pathlib
import re
import sys

text = pathlib.Path(sys.argv[1]).read_text()
chain = re.search(r'ScanChain "chain_2" \{.*?ScanCells(?P<cells>.*?);', text, re.S)
assert chain, "chain_2 has no ScanCells"
names = list(re.finditer(r'"[^"]*"', chain["cells"]))
assert len(names) > 101, "chain_2 is shorter than 102 cells"
first, second = names[100], names[101]
offset = chain.start("cells")
swapped = (text[:offset + first.start()] + second.group(0) + text[offset + first.end():offset + second.start()]
           + first.group(0) + text[offset + second.end():])
pathlib.Path(sys.argv[2]).write_text(swapped)
