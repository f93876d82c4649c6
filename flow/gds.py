import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# cells from the kit's streams, vias kept as the DEF made them
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for stream in streams.split():
    layout.read(stream)

merged = pya.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(top.name)
merged_top.copy_tree(top)

# The SRAM macro has no layout in the kit and stays an empty black box.
errors = 0
black_box = re.compile(allow_empty)
for cell in merged.each_cell():
    if cell.is_empty():
        if black_box.match(cell.name):
            print("black box %s" % cell.name)
        else:
            print("ERROR: cell %s has no layout" % cell.name)
            errors += 1
    elif cell.name != top.name and cell.parent_cells() == 0:
        print("ERROR: orphan cell %s" % cell.name)
        errors += 1

if errors:
    sys.exit(1)
merged.write(output)
print("wrote %s" % output)
