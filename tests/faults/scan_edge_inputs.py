# deliberate test bug: a copy of the scan description whose clocks pulse at 0 ns, when the inputs change, as release 5.1's waveform did
import pathlib
import re
import sys

text = pathlib.Path(sys.argv[1]).read_text()
pulse = re.compile(r"P \{ '[0-9.]+ns' U; '[0-9.]+ns' D; \}")
assert len(pulse.findall(text)) == 1, "the description has no single clock pulse waveform"
pathlib.Path(sys.argv[2]).write_text(pulse.sub("P { '0ns' U; '20ns' D; }", text))
