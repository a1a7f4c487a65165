import csv
import os
import pathlib

import klayout.db as db
import klayout.lay as lay

flow_dir = pathlib.Path(os.environ["FLOW_DIR"])
picture = pathlib.Path(os.environ["PICTURE"])

# CLUSTERS FROM THE FLOW'S TABLE
lines = [line for line in (flow_dir / "spare_clusters.csv").read_text().splitlines() if not line.startswith("#")]
clusters = list(csv.DictReader(lines))
if not clusters:
    raise SystemExit("no spare clusters in the table")

# PICTURE
# The layout without its metal, so the macros, rows and cells show, with a frame around each cluster.
# A cluster is about 37 x 8 um, so the frame is drawn 10 um wider all round to be seen at this scale.
view = lay.LayoutView()
view.load_layout(str(flow_dir / f"{os.environ['DESIGN_TOP']}.gds"), True)
view.max_hier()
for layer in view.each_layer():
    if layer.source_layer not in (1, 5, 31):
        layer.visible = False
markers = []
for cluster in clusters:
    box = db.DBox(float(cluster["x0"]) - 10, float(cluster["y0"]) - 10, float(cluster["x1"]) + 10,
                  float(cluster["y1"]) + 10)
    marker = lay.Marker(view)
    markers.append(marker)
    marker.set(box)
    marker.color = 0x00c000
    marker.frame_color = 0x00c000
    marker.dither_pattern = 0
    marker.line_width = 2
view.zoom_fit()
view.save_image(str(picture), 1600, 1000)
print(f"{picture}: {len(clusters)} spare clusters marked")
