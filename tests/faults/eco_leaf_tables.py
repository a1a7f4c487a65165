# deliberate test bug: bad copies of the capture slack table of the scan enable leaves (make eco-leaf-faults)
import pathlib
import re
import sys

spares, measured, out = sys.argv[1:4]
chosen = re.findall(r"\bSCE=([^,\s]+)", pathlib.Path(spares).read_text())
if len(chosen) != 1:
    sys.exit(f"{spares} has {len(chosen)} SCE leaves, not one")
leaf = chosen[0]
header, *rows = pathlib.Path(measured).read_text().splitlines()
if not any(row.split("\t")[0] == leaf for row in rows):
    sys.exit(f"{leaf} is not in {measured}")


def write(name, lines):
    pathlib.Path(out, name).write_text("\n".join([header] + lines) + "\n")


def negative(row):
    return row.split("\t")[0] + "\t-0.500"


# the leaf that the measured plan took, without capture slack
write("nearest_negative.tsv", [negative(row) if row.split("\t")[0] == leaf else row for row in rows])
# every leaf without capture slack
write("all_negative.tsv", [negative(row) for row in rows])
# the taken leaf left out, and its slack not a number
write("leaf_missing.tsv", [row for row in rows if row.split("\t")[0] != leaf])
write("leaf_unparsed.tsv", [leaf + "\tnone" if row.split("\t")[0] == leaf else row for row in rows])
print(f"scan enable leaf of the measured plan: {leaf}")
