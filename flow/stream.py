# ---------------------------------------------------------------------------
# stream.py  Routed DEF to GDS with the kit's cell layouts
# ---------------------------------------------------------------------------

import os
import re
import sys

import klayout.db as db

design, def_file, gds_file = sys.argv[1:4]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# LEF paths are given absolute. The platform's .lyt resolves relative ones from the DEF's
# folder, and a miss there loses every via with only a warning.
technology = db.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
    os.path.join(platform, "lef", sram + ".lef"),
]

layout = db.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# Abstracts from the LEF give way to the cells' own layouts. Vias and the metal fill stay.
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA_") or cell.name.endswith("_DEF_FILL"):
        continue
    cell.clear()
layout.read(os.path.join(platform, "gds", "sg13g2_stdcell.gds"))
layout.read(os.path.join(platform, "gds", sram + ".gds"))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)

# The SRAM layout holds a few empty bit-cell placeholders of its own
placeholder = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_")
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not placeholder.match(cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != design and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1

vias = sum(1 for cell in result.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    print("stream: no via cells, so the LEF vias were not found")
    errors += 1

result.write(gds_file)
print(f"stream: {gds_file} written, {result.cells()} cells, {vias} via cells, {errors} errors")
sys.exit(1 if errors else 0)
