# deliberate test bug: a copy of the GDS with the lowest scan flop of the top cell moved by one site (make base-layers-faults)
import sys

import klayout.db as db

SITE = 0.48                    # um, width of CoreSite

layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cell()
flops = [instance for instance in top.each_inst() if instance.cell.name.startswith("sg13g2_sdfrbp")]
assert flops, "no sg13g2_sdfrbp flop in the top cell"
flop = min(flops, key=lambda instance: (instance.trans.disp.y, instance.trans.disp.x))
before = flop.dcplx_trans.disp
flop.transform(db.DTrans(SITE, 0))
layout.write(sys.argv[2])
print(f"{flop.cell.name} at ({before.x:.2f}, {before.y:.2f}) moved {SITE} um east")
