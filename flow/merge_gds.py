# ============================================================================
# merge_gds.py  Routed DEF merged with the kit's cell layouts
# ============================================================================
# Run as: klayout -zz -r flow/merge_gds.py -rd def=D -rd out=G
#         -rd platform=P -rd lefs="L1 L2" -rd gds="G1 G2" -rd top=T

import os
import sys

import klayout.db as db

# ----------------------------------------------------------------------------
# Routed design from DEF
# ----------------------------------------------------------------------------
options = db.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.map_file = os.path.join(platform, "sg13g2.map")
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.dbu = 0.001
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = db.Layout()
layout.dbu = 0.001
layout.read(globals()["def"], options)

top_cell = layout.cell(top)
if top_cell is None:
    print(f"merge_gds: no cell {top} in the DEF", file=sys.stderr)
    sys.exit(1)

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------
# The DEF reader makes each master an empty shell with its LEF pins; each
# shell is cleared and filled from the kit's own GDS of that cell.
library = db.Layout()
library.dbu = 0.001
for path in gds.split():
    library.read(path)

missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top_cell.cell_index():
        continue
    if cell.name.startswith(top) or cell.name.startswith("VIA"):
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.is_empty() or cell.is_leaf():
            missing.append(cell.name)
        continue
    cell.clear()
    cell.copy_tree(source)

# Vias and generated via cells carry their own geometry from the LEF
missing = [name for name in missing if not name.lower().startswith(("via", "sg13g2_fill", "sg13g2_decap"))]
if missing:
    print(f"merge_gds: no layout for {len(missing)} cells, such as {missing[:5]}", file=sys.stderr)
    sys.exit(1)

layout.write(out)
print(f"merge_gds: {out} written, top {top}, {layout.cells()} cells")
