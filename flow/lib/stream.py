import os
import re
import sys

import klayout.db as db

definition, top, output = sys.argv[1:4]
lefs = [os.path.abspath(path) for path in sys.argv[4:]]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")

# layer map and reader options from the platform's technology
# Every LEF goes in by its absolute path, since the technology's own paths
# count from the folder of the DEF and a miss only warns.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(definition, options)
top_index = layout.cell(top).cell_index()

# Cells from the LEF are abstracts: empty them, keep the vias, and read the kit's layouts in their place.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for vt in ("L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

result = db.Layout()
result.dbu = layout.dbu
result.create_cell(top).copy_tree(layout.cell(top))

# The fakeram macros have no layout in the kit and stay empty boxes.
errors = 0
for cell in result.each_cell():
    if cell.is_empty() and not re.match(r"fakeram", cell.name):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)
result.write(output)
print(f"stream: {output} written, {sum(1 for _ in result.each_cell())} cells")
