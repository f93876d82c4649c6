import os
import re

import pya

# places of the cells that the start database does not hold, fill aside, from the DEF
start_names = {name.replace("\\", "") for name in open(start).read().split()}
dbu_per_micron = 1000
places = []
with open(globals()["def"]) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_micron = int(line.split()[3])
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match and not match.group(2).startswith("FILLER") and match.group(1).replace("\\", "") not in start_names:
            places.append((int(match.group(3)) / dbu_per_micron, int(match.group(4)) / dbu_per_micron))
if not places:
    raise SystemExit("image: no new cell found in the DEF")

# The new cells are drawn as 3 um squares on the outline layer, which the flow's
# picture shows in black, and the picture is then made as the flow's.
marked = pya.Layout()
marked.read(layout)
top = marked.top_cell()
outline = marked.layer(235, 0)
for x, y in places:
    top.shapes(outline).insert(pya.DBox(x - 1.5, y - 1.5, x + 1.5, y + 1.5))
marked_path = os.path.splitext(image)[0] + "_marked.gds"
marked.write(marked_path)

layout = marked_path
exec(open("flow/layout_image.py").read())
print(f"image: {len(places)} new cells marked")
