# deliberate test bug: copies of the derivative's placed DEF with the pair south of the spine out of place
import pathlib
import re
import sys

good = pathlib.Path(sys.argv[1]).read_text()
out = pathlib.Path(sys.argv[2])
out.mkdir(parents=True, exist_ok=True)


def move_bank(text, bank, dx, dy):
    pattern = rf"(- (?:u_core\.)?g_bank\\\[{bank}\\\]\.u_bank\.u_sram\.u_macro \S+ \+ (?:FIXED|PLACED) \( )(\d+) (\d+)( \) \S+ ;)"
    moved, count = re.subn(pattern, lambda match: f"{match[1]}{int(match[2]) + dx} {int(match[3]) + dy}{match[4]}", text)
    assert count == 1, f"bank {bank} not found"
    return moved


# bank 8 moved 40 um east of the core's middle
(out / "spine_pair_off_centre.def").write_text(move_bank(good, 8, 40000, 0))

# banks 8 and 9 lifted ten rows off the core's south edge
(out / "spine_pair_lifted.def").write_text(move_bank(move_bank(good, 8, 0, 37800), 9, 0, 37800))
