# GDS of the routed design: wires, vias and pins from the DEF, the kit's cells as instances.

import os
import re
import sys

import pya

top_name = os.environ["GDS_TOP"]
tech = pya.Technology()
tech.load(os.environ["GDS_TECH"])
options = tech.load_layout_options

# The technology file names its LEF relative to the DEF's folder, so every LEF
# is given with its full path instead.
options.lefdef_config.lef_files = os.environ["GDS_LEFS"].split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(os.environ["GDS_DEF"], options)
top = layout.cell(top_name)

# The cells come in as their LEF abstracts. They are emptied, and the kit's
# layouts are read over them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in os.environ["GDS_CELLS"].split():
    layout.read(gds)

stream = pya.Layout()
stream.dbu = layout.dbu
stream.create_cell(top_name).copy_tree(top)

allowed_empty = re.compile(os.environ.get("GDS_ALLOW_EMPTY", "^$"))
missing = [cell.name for cell in stream.each_cell()
           if cell.is_empty() and cell.name != top_name and not allowed_empty.match(cell.name)]
if missing:
    print("cells without a layout: " + " ".join(sorted(missing)))
    sys.exit(1)

stream.write(os.environ["GDS_OUT"])
print(f"wrote {os.environ['GDS_OUT']}: {stream.cells()} cells")
