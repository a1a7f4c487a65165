import os
import pathlib
import re

import klayout.db as db
import klayout.lay as lay

flow_dir = pathlib.Path(os.environ["FLOW_DIR"])
picture = pathlib.Path(os.environ["PICTURE"])

# SPARES THAT THE ECO USES
table = pathlib.Path(os.environ["ECO_SPARE_TABLE"])
added = set()
for line in table.read_text().splitlines()[1:]:
    added.add(line.split("\t")[0])

# PLACES FROM THE ROUTED DEF
text = (flow_dir / "9_final.def").read_text()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
boxes = []
for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
    if name.replace("\\", "") in added:
        boxes.append(db.DBox(int(x) / units - 4, int(y) / units - 4, int(x) / units + 8, int(y) / units + 8))
if len(boxes) != len(added):
    raise SystemExit(f"{len(added)} spares used, {len(boxes)} found in the DEF")

# PICTURE
# The layout without its metal, so the macros, rows and cells show, with each used spare marked in red.
view = lay.LayoutView()
view.load_layout(str(flow_dir / f"{os.environ['DESIGN_TOP']}.gds"), True)
view.max_hier()
for layer in view.each_layer():
    if layer.source_layer not in (1, 5, 31):
        layer.visible = False
markers = []
for box in boxes:
    marker = lay.Marker(view)
    markers.append(marker)
    marker.set(box)
    marker.color = 0xff0000
    marker.frame_color = 0xff0000
    marker.dither_pattern = 0
    marker.line_width = 2
view.zoom_fit()
view.save_image(str(picture), 1600, 1000)
print(f"{picture}: {len(boxes)} used spares marked")
