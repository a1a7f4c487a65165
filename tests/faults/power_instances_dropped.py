import pathlib
import shutil
import sys

source, target = (pathlib.Path(arg) for arg in sys.argv[1:3])
target.mkdir(parents=True, exist_ok=True)
for name in ["windows.tsv", "pins.txt"] + [f"{kind}_{window}.{ending}" for window in ("whole", "binning", "readout")
                                            for kind, ending in (("power", "rpt"), ("instances", "tsv"))]:
    shutil.copy(source / name, target)

# The instance of most power leaves the binning window's table.
lines = (source / "instances_binning.tsv").read_text().splitlines(keepends=True)
largest = max(range(1, len(lines)), key=lambda index: float(lines[index].split("\t")[5]))
del lines[largest]
(target / "instances_binning.tsv").write_text("".join(lines))
