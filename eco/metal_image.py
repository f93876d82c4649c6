import os
import re

import pya

# used spares from the stage's list, rerouted nets from its net list
used = set()
for line in open(spares):
    match = re.match(r"(spare_\S+) used (.*) left", line)
    if match:
        used.update(f"{match.group(1)}_{cell}" for cell in match.group(2).split())
changed = {name.replace("\\", "") for name in open(nets).read().split()}
if not used or not changed:
    raise SystemExit("metal image: no used spare or no rerouted net listed")

# cell places and the routed segments of the changed nets, from the DEF
dbu_per_micron = 1000
places = []
segments = []
section = None
net_name = None
text = []
with open(globals()["def"]) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu_per_micron = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END"):
            section = None
        elif section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match and match.group(1).replace("\\", "") in used:
                places.append((int(match.group(2)) / dbu_per_micron, int(match.group(3)) / dbu_per_micron))
        elif section == "nets":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net_name = match.group(1).replace("\\", "")
                text = []
            if net_name in changed:
                text.append(line)
                if line.rstrip().endswith(";"):
                    # each path is a run of points, NEW starts another, * repeats a coordinate
                    for path in re.split(r"\bNEW\b|\+ ROUTED|\+ FIXED", " ".join(text))[1:]:
                        previous = None
                        for x, y in re.findall(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)", path):
                            point = (int(x) if x != "*" else previous[0], int(y) if y != "*" else previous[1])
                            if previous is not None:
                                segments.append((previous, point))
                            previous = point
                    net_name = None
if len(places) != len(used):
    raise SystemExit(f"metal image: {len(places)} of {len(used)} used spares found in the DEF")
if not segments:
    raise SystemExit("metal image: no routed segment of a changed net found in the DEF")

# Used spares are drawn as 4 um squares and the changed nets' wires as 0.8 um paths,
# on the outline layer, which the flow's picture shows in black.
marked = pya.Layout()
marked.read(layout)
top = marked.top_cell()
outline = marked.layer(235, 0)
for x, y in places:
    top.shapes(outline).insert(pya.DBox(x - 1.5, y - 1.5, x + 2.5, y + 2.5))
for start, end in segments:
    points = [pya.DPoint(start[0] / dbu_per_micron, start[1] / dbu_per_micron),
              pya.DPoint(end[0] / dbu_per_micron, end[1] / dbu_per_micron)]
    top.shapes(outline).insert(pya.DPath(points, 0.8, 0.4, 0.4))
marked_path = os.path.splitext(image)[0] + "_marked.gds"
marked.write(marked_path)

layout = marked_path
exec(open("flow/layout_image.py").read())
print(f"metal image: {len(places)} used spares and {len(segments)} wire segments of {len(changed)} nets marked")
