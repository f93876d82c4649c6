"""Compares the FF arc delays that scripts/two_corner_arcs.tcl wrote in a session
with SS and FF and in one with FF alone. usage: two_corner_arcs.py BOTH ALONE REPORT"""
import collections
import sys


def load(path):
    arcs = {}
    with open(path) as handle:
        for line in handle:
            name, master, pins, edges, low, high = line.split()
            arcs[(name, pins, edges)] = (master, float(low), float(high))
    if not arcs:
        sys.exit(f"{path} lists no arc")
    return arcs


both, alone = load(sys.argv[1]), load(sys.argv[2])
if set(both) != set(alone):
    sys.exit("the two sessions list different arcs")
longer = [both[k][1] - alone[k][1] for k in both]
shorter = [alone[k][2] - both[k][2] for k in both]
masters = collections.Counter(master for master, _, _ in {k[0]: v for k, v in both.items()}.values())
differing = [d for d in longer if d > 0.005]
instances = {k[0] for k in both if both[k][1] - alone[k][1] > 0.005 or alone[k][2] - both[k][2] > 0.005}
with open(sys.argv[3], "w") as report:
    report.write(f"cells: {len(masters)} masters, " + ", ".join(f"{n} {m}" for m, n in sorted(masters.items())) + "\n")
    report.write(f"instances with an FF delay that differs: {len(instances)}\n")
    report.write(f"smallest FF delay, both corners against FF alone: up to {max(longer):.2f} ps longer, "
                 f"{sum(differing) / max(len(differing), 1):.2f} ps on average over the {len(differing)} arcs that differ\n")
    report.write(f"largest FF delay, both corners against FF alone: up to {max(shorter):.2f} ps shorter\n")
print(open(sys.argv[3]).read(), end="")
