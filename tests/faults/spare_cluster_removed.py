# deliberate test bug: a copy of the DEF without the spare cluster nearest the middle of the north strip (make check-faults)
import pathlib
import re
import sys

good = pathlib.Path(sys.argv[1]).read_text()
table = pathlib.Path(sys.argv[2]).read_text().splitlines()
out = pathlib.Path(sys.argv[3])

# the north cluster nearest the middle of the north clusters
north = {}
for line in table:
    fields = line.split(",")
    if not line.startswith("#") and len(fields) == 7 and fields[1] == "north":
        x0, y0, x1, y1 = (float(value) for value in fields[2:6])
        north[fields[0]] = ((x0 + x1) / 2, (y0 + y1) / 2)
assert north, "no north cluster in the table"
middle_x = sum(x for x, _ in north.values()) / len(north)
middle_y = sum(y for _, y in north.values()) / len(north)
cluster = min(north, key=lambda name: abs(north[name][0] - middle_x) + abs(north[name][1] - middle_y))

# its 17 cells and its two tie nets
bad, count = re.subn(rf"^ *- spare_{cluster}_\w+ [^;]*;\n", "", good, flags=re.M)
assert count == 19, f"found {count} components and nets of cluster {cluster}, expected 19"
bad, count = re.subn(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match[1]) - 17} ;", bad, flags=re.M)
assert count == 1, "COMPONENTS not found"
bad, count = re.subn(r"^NETS (\d+) ;", lambda match: f"NETS {int(match[1]) - 2} ;", bad, flags=re.M)
assert count == 1, "NETS not found"
out.parent.mkdir(parents=True, exist_ok=True)
out.write_text(bad)
print(f"cluster {cluster} removed")
