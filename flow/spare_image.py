import os
import re

import pya

# spare groups from the DEF: the outline of each group's cells
dbu_per_micron = 1000
groups = {}
with open(globals()["def"]) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_micron = int(line.split()[3])
        match = re.match(r"\s*-\s+(spare_[^_\s]+_[^_\s]+)_\w+\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
        if match:
            x = int(match.group(2)) / dbu_per_micron
            y = int(match.group(3)) / dbu_per_micron
            groups.setdefault(match.group(1), []).append((x, y))
if not groups:
    raise SystemExit("spare image: no spare cell found in the DEF")

# Each group is drawn as a 6 um square on the outline layer, which the flow's picture
# shows in black, and the picture is then made as the flow's.
marked = pya.Layout()
marked.read(layout)
top = marked.top_cell()
outline = marked.layer(235, 0)
for places in groups.values():
    x = sum(place[0] for place in places) / len(places) + 0.5
    y = sum(place[1] for place in places) / len(places) + 0.27
    top.shapes(outline).insert(pya.DBox(x - 3, y - 3, x + 3, y + 3))
marked_path = os.path.splitext(image)[0] + "_marked.gds"
marked.write(marked_path)

layout = marked_path
exec(open("flow/layout_image.py").read())
print(f"spare image: {len(groups)} groups marked")
