# deliberate test bug: a copy of the scan description whose load_unload applies the first bit in a vector before Shift and ends with an extra pulse
import pathlib
import re
import sys

text = pathlib.Path(sys.argv[1]).read_text()
procedure = re.search(r'"load_unload" \{.*?\n  \}', text, re.S)
assert procedure, "the description has no load_unload procedure"
shift = re.search(r'^(?P<indent> *)Shift \{ V \{ (?P<si>"_si"=#+;) (?P<so>"_so"=#+;) '
                  r'(?P<clocks>"_clocks"=)(?P<pulse>P+); \} \}$', procedure.group(0), re.M)
assert shift, "load_unload has no Shift vector of the expected form"
indent = shift["indent"]
width = shift["so"].count("#")
old = (f'{indent}V {{ {shift["si"]} {shift["so"]} }}\n'
       + shift.group(0) + "\n"
       + f'{indent}V {{ "_so"={"X" * width}; {shift["clocks"]}{shift["pulse"]}; }}\n'
       + f'{indent}V {{ {shift["clocks"]}{"0" * len(shift["pulse"])}; }}')
start = procedure.start() + shift.start()
end = procedure.start() + shift.end()
pathlib.Path(sys.argv[2]).write_text(text[:start] + old + text[end:])
