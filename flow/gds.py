import os
import pathlib
import re
import sys

import klayout.db as db

TOP = os.environ["DESIGN_TOP"]

flow_dir = pathlib.Path(os.environ["FLOW_DIR"]).resolve()
platform = pathlib.Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
sram = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram"
sram_cell = "RM_IHPSG13_2P_512x32_c2_bm_bist"
routed_def = flow_dir / "9_final.def"
output = flow_dir / f"{TOP}.gds"

# TECHNOLOGY COPY
# The reader takes LEF paths relative to the DEF's folder, and a DEF read with a LEF missing loses its
# signal vias with only a warning. The run-time copy names every LEF from build/flow.
lefs = [platform / "lef" / "sg13g2_tech.lef", platform / "lef" / "sg13g2_stdcell.lef",
        sram / "lef" / f"{sram_cell}.lef"]
relative = [os.path.relpath(lef, routed_def.parent) for lef in lefs]
technology_dir = flow_dir / "gds_tech"
technology_dir.mkdir(exist_ok=True)
(technology_dir / "sg13g2.map").write_text((platform / "sg13g2.map").read_text())
text = (platform / "sg13g2.lyt").read_text()
text = text.replace("<lef-files></lef-files>",
                    "".join(f"<lef-files>{path}</lef-files>" for path in relative))
text = re.sub(r"<map-file>[^<]*</map-file>", f"<map-file>{technology_dir / 'sg13g2.map'}</map-file>", text)
(technology_dir / "sg13g2.lyt").write_text(text)

technology = db.Technology()
technology.load(str(technology_dir / "sg13g2.lyt"))
options = technology.load_layout_options

# ROUTED DESIGN
layout = db.Layout()
layout.read(str(routed_def), options)
top = layout.cell(TOP)
if top is None:
    sys.exit(f"no cell {TOP} in {routed_def}")

# The DEF gives the cells as outlines. Their contents come from the cell and SRAM GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in [platform / "gds" / "sg13g2_stdcell.gds", sram / "gds" / f"{sram_cell}.gds"]:
    layout.read(str(gds))

result = db.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(TOP)
result_top.copy_tree(top)

# CHECKS
problems = []
if [cell.name for cell in result.top_cells()] != [TOP]:
    problems.append(f"top cells {[cell.name for cell in result.top_cells()]}, not only {TOP}")
empty = [cell.name for cell in result.each_cell() if cell.is_empty() and cell.name != TOP]
allowed = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
missing = [name for name in empty if not allowed.fullmatch(name)]
if missing:
    problems.append(f"{len(missing)} cells have no layout, first {missing[0]}")
vias = [cell for cell in result.each_cell() if cell.name.startswith("VIA_")]
if not vias:
    problems.append("no via cells: the DEF's signal vias were lost")
instances = {}
for instance in result_top.each_inst():
    name = instance.cell.name
    kind = "via" if name.startswith("VIA_") else "cell"
    instances[kind] = instances.get(kind, 0) + 1

result.write(str(output))
print(f"wrote {output}: top cell {TOP}, {instances.get('cell', 0)} cell instances, "
      f"{instances.get('via', 0)} via instances of {len(vias)} via cells, {len(empty)} empty cells "
      f"({len(empty) - len(missing)} SRAM bit-cell views allowed empty)")
for problem in problems:
    print(f"FAIL gds: {problem}")
sys.exit(1 if problems else 0)
