# deliberate test bug: bad copies of the placed DEF, each with one floorplan fault for the layout checks
import pathlib
import re
import sys

good = pathlib.Path(sys.argv[1]).read_text()
out = pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)

# bank 2 turned from MX to R0
rotated, count = re.subn(r"(- (?:u_core\.)?g_bank\\\[2\\\]\.u_bank\.u_sram\.u_macro \S+ \+ FIXED \( \d+ \d+ \)) FS ;", r"\1 N ;", good)
assert count == 1, "bank 2 not found"
(out / "rotated_macro.def").write_text(rotated)

# lane_b_clk moved into the west half of the north edge
moved, count = re.subn(r"(- lane_b_clk \+ NET lane_b_clk .*?\+ FIXED \( )\d+( \d+ \) N ;)", r"\g<1>300000\2", good, flags=re.S)
assert count == 1, "lane_b_clk not found"
(out / "moved_pin.def").write_text(moved)

# die widened to 2,600 um with the core unchanged
wide, count = re.subn(r"^DIEAREA \( 0 0 \) \( \d+ (\d+) \) ;", r"DIEAREA ( 0 0 ) ( 2600000 \1 ) ;", good, flags=re.M)
assert count == 1, "DIEAREA not found"
(out / "wide_die.def").write_text(wide)

# the scan enable of spare flop spare_c00_ff_0 taken off its tie-low cell and put on scan_en
untied, count = re.subn(r"(- spare_c00_tie_low [^;]*?) \( spare_c00_ff_0 SCE \)", r"\1", good)
assert count == 1, "scan enable of spare_c00_ff_0 not found"
untied, count = re.subn(r"(- scan_en \( PIN scan_en \))", r"\1 ( spare_c00_ff_0 SCE )", untied)
assert count == 1, "net scan_en not found"
(out / "spare_scan_enable.def").write_text(untied)
