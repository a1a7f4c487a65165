import pathlib
import shutil
import sys

source, target = (pathlib.Path(arg) for arg in sys.argv[1:3])
prefix = sys.argv[3] if len(sys.argv) > 3 else ""
target.mkdir(parents=True, exist_ok=True)
shutil.copy(source / "windows.tsv", target)
for window in ("whole", "binning", "readout"):
    lines = (source / f"activity_{window}.tcl").read_text().splitlines(keepends=True)
    kept = [line for line in lines if f"net_activity({prefix}g_bank[3].u_bank." not in line]
    if len(kept) == len(lines):
        sys.exit(f"no net of bank 3 in activity_{window}.tcl")
    (target / f"activity_{window}.tcl").write_text("".join(kept))
